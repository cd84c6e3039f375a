008: the top rebuilt with the row, tie, test-control and clock-leaf fixes
=========================================================================

The top was rebuilt from synthesis on the flow of commit 77e6fb1 (RTL 77e6fb1), with ``make
minke-final`` for the first time doing the whole route stage and the seal ring and fill: synthesis 73 s,
floorplan 64 s, global placement 606 s, placement 185 s, clock tree 178 s, route 2,308 s (global route at
slow, the hold round at fast, detailed route with 0 violations), final 1,614 s (of which the kit's metal
fill about 1,300 s).

What changed against run 006, and what it gave:

* ``tapcell.tcl`` split ROW_266, which crossed the lower lane row, and no short remains (routing passes).
* ``flow.sdc`` left test_mode and scan_en free, and their nets are buffered. Shift setup passes with the
  forwarded clock strobed against clk's falling edge.
* ``place.tcl`` moved 1,731 tie cells onto their loads, and the SRAMs' BIST pins left the slew report.
* ``post_cts.tcl`` put 32 buffers beside far clock sinks, which leaves clock slew over 150 ps at one pin
  (215 ps), against 13 pins and 470 ps.
* The output pads' board load is given under ``[[timing.macro_pin]]``, and 30 pad pins are held to their
  delay tables.

Sign-off of run 008 (every check but drc, bench, coverage and mutants, which ``make test`` ran on the same
RTL), ``signoff run signoff/minke.toml -D results=build/run008``::

    PASS  lock design size placement structure crossings antenna grid parasitics corners macros
          constrained exceptions sdc power (59.1 mW) ir
    PASS  gatesim, routing, lvs but for their pending rows, which nothing fails any more
    FAIL  slack        hold/func/fast -0.0148 ns, u_core/u_lane1/reg_read_data[4] to
                       u_core/u_answer_station0.q[4]/D; hold/shift/slow -1.879 ns, scan_in[0] to
                       u_core/u_ring_if/bit_count[5]/SCD (44 endpoints)
    OPEN  electrical   77 pins over slew at slow, worst lane_diode_420/A 3.034 ns (at most 2.507), on 15
                       lane-to-lane nets; 13 pins over capacitance, worst u_core/u_time_station.q[29]/Q
                       675 fF (at most 600)
    OPEN  clocks       214.7 ps (at most 150) at u_core/u_set_lane_station.q[48]/CLK
    OPEN  equiv, rtl   the lanes' scan_in pins differ from the synthesised netlist
    OPEN  levels       the lane's own report predates rtl/bus_station.sv and rtl/minke_core.sv

Slack at each corner, in ns:

.. list-table::
   :header-rows: 1

   * - check
     - slow
     - typical
     - fast
   * - setup, func
     - +0.205
     - +2.267
     - +2.404
   * - setup, shift
     - +2.085
     -
     -
   * - hold, func
     - +0.179
     - +0.073
     - -0.015
   * - hold, shift
     - -1.879
     - -1.238
     - -0.874

Cell area is 621,537 um2.

The shift misses are the scan inputs into chains whose first flops are in the ring, sample and readout
domains. In shift mode their clocks come through the clk tree and then their own, which the flow's
constraints cannot show. The flow's own checks on the routed top (``CHECKS_DIR=build/checks-008``)::

    PORT_SKEW func slow lane boundary: 1514 registers, insertion 2.667 ns, spread 1.417 ns,
              worst 1.003 ns from the mean (limit 0.300 ns) FAIL
    PORT_SKEW func slow chip clk: 7 registers, insertion 3.084 ns, spread 0.030 ns pass
    BUS_PLAN  set to lanes: FAIL (length, layers): length 2.48 mm (plan 1.6), 19.8% off Metal3 to Metal5
    BUS_PLAN  record write: FAIL (length, stations, layers): length 3.34 mm (plan 1.7), stations 1

.. image:: pictures/minke_run008.png
