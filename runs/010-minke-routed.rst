010: the top on the frozen RTL, with shift hold rounds and lane-to-lane buffers
===============================================================================

The top was rebuilt from synthesis on commit 905350f (RTL 2a98de0, the freeze) with ``make minke-final``:
synthesis 77 s, floorplan 53 s, global placement 417 s, placement 194 s, clock tree 177 s, route 2,120 s,
final 589 s with the seal ring and the tiled Activ and GatPoly fill (the kit's metal fill still took most
of it). Run 009 was stopped in detailed routing once run 008's sign-off had shown the next fixes.

What changed against run 008, and what it gave:

* The tree step repairs setup alone (``post_cts.tcl``), and hold is repaired at global route one corner at
  a time. ``hold_fix.tcl`` then runs three rounds, functional at fast (5 delay cells), shift at slow (10
  buffers, 7 delay cells) and shift at fast (77 buffers).
* 140 lane outputs that reach other lanes are buffered beside their pins (``route.tcl``), and the slew
  misses on lane-to-lane nets are gone.
* The lanes' scan inputs pass through test_mode (RTL 2a98de0), and equiv and rtl pass.
* Any buffer of the tree counts as a leaf driver (``post_cts.tcl``, 34 buffers), and clocks pass.

Sign-off of run 010 (``-D results=build/run010``), stopped in DRC after 2,839 s to free the cores for the
ECO of run 011::

    PASS  lock design size bench structure placement crossings antenna parasitics corners exceptions grid
          constrained sdc coverage macros power ir mutants
    PASS  equiv clocks routing gatesim rtl lvs, but for their pending rows, which nothing fails any more
    OPEN  electrical   9 pins over slew at slow, worst u_core/_176_/B 2.962 ns (at most 2.507); 13 pins
                       over capacitance, worst u_core/u_set_lane_station.q[25]/Q 382.1 fF (at most 300)
    OPEN  slack        hold/shift/fast -0.0978 ns, scan_in[3] to u_core/u_time_base/time_count[37]/SCD;
                       9 of 9,752 endpoints, -0.206 ns in all
    (not reached: drc, levels, goals, faults, record)

Every functional setup and hold check passes at every corner, and so does shift setup. The checks in ``scripts/`` on
run 010's database (``CHECKS_DIR=build/checks-010``)::

    UTILIZATION PASS: minke 51.63% at 6_final.odb (at most 52.0%), twlane 62.28% at 6_final.odb
    SCAN_SHIFT PASS: 4 chains shift, lengths 2006 2006 2006 2004, 8022 of 8022 scan flops
    XCHECK PASS: 0 of 14 control outputs unknown from 0.5 to 200.0 us (netlist)
    PORT_SKEW func slow chip clk: 7 registers, insertion 3.158 ns, spread 0.023 ns pass
    PORT_SKEW func slow lane boundary: 1514 registers, insertion 2.624 ns, spread 1.220 ns,
              worst 0.801 ns from the mean (limit 0.300 ns) FAIL
    BUS_PLAN FAIL: 9 of 9 buses miss the plan at 6_final.odb, 0 multicycle exceptions on their paths

.. image:: pictures/minke_run010.png
