025: release 1.2
================

Run 026 (runs/026-minke-release.rst) built release 1.2 again from an empty build on one commit and
repeated this run's databases bit for bit. It replaces this run as release 1.2's run.

``make signoff`` and then ``make views`` were run once on a clean checkout of commit 8bf04bc, at eight
threads as the Makefile sets. Its ``build/`` held a copy of run 024's lane and top results and stage
stamps, made by hand. Every stage of both levels read "inputs unchanged" apart from the lane's
abstract, whose script had changed only in a comment (commit de06c70) and which wrote the same views
again, so the top's stages read unchanged too. The run then went on as ``make signoff`` does: the lane's
sign-off, the floorplan checks, the top's ECO rounds, the bus-layer stage, the strict antenna check and
its diode round, the top's sign-off and the project's checks. Before the top's sign-off the checkout was
moved by hand to commit 5d4a01f, which adds only run 024's record and its renewed ``runs/signoff.csv``, the file
that sign-off's record check reads. Release 1.2 is therefore commit 5d4a01f. The placement fences stayed
off, and neither sign-off run was given extra arguments. ``make signoff`` ran from 23:35 to 01:59 UTC
(2 h 24 min) and ``make views`` for one minute after it.

Lane
----

::

    SIGNOFF PASS twlane: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
    ANTENNA_STRICT PASS: no marker over the kit's limits, twlane in build/twlane/results/ihp-sg13g2/twlane/base/6_final.gds, 33 categories, 37 s

The lane's figures equal release 1.1's: setup +1.161 ns, hold +0.054 ns, 78,034 um2, 2.913 mW. Its
floorplan check passed 30 items.

ECO rounds
----------

Round one repeated run 024's (the same netlist, with equal checksums), and sign-off's parasitics,
electrical and slack checks passed on it. The bus-layer stage then took nine nets::

    [INFO FLW-0981] 9 long nets run over 50 um on Metal1 and Metal2.
    [INFO FLW-0984] u_core/set_data[13]: 0 um on Metal1 and Metal2 away from its pins after routing.
    [INFO FLW-0984] u_core/net15923: 56 um on Metal1 and Metal2 away from its pins after routing.

Eight of them end with no Metal1 or Metal2 away from their pins. ``net15923`` (into a scan input of
``u_trip_out``, in no bus) keeps 56 um of its 286 um, in a column full of other nets' Metal2. The strict
antenna check failed on the result as on run 024's, and the diode round mended it::

    ANTENNA_STRICT FAIL: 8 markers over the kit's limits at 2 gates, worst Ant.b_Metal4 ratio 200.161 against 200, minke in build/minke/results/ihp-sg13g2/minke/bus_layers/6_final_sealed.gds, 33 categories, 2046 s
    [INFO FLW-0958] Added 13 buffers in front of early registers that face the lanes, now 3.094 to 3.444 ns
    [INFO FLW-0976] u_core/u_rec_capture/place13207/A (u_core/u_rec_capture/net13207) takes diode eco_strict_diode_0.
    [INFO FLW-0947] Routing 16 nets again.
    signoff: the ECO's variant build/minke/results/ihp-sg13g2/minke/bus_layers_diodes is signed off

Sign-off of the top
-------------------

``signoff run signoff/minke.toml -D results=build/minke/results/ihp-sg13g2/minke/bus_layers_diodes``::

    PASS  design size bench placement structure antenna crossings equiv parasitics grid electrical slack corners
    PASS  coverage constrained clocks sdc exceptions macros routing gatesim power mutants ir rtl
    PASS  lvs          26 of 26 items passed, 1536 s
    PASS  drc          3 of 3 items passed, 3740 s
            note: not counted: 955 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    PASS  levels goals
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS minke: 30 passed; not applicable: lock, frozen, rebuilt, faults
    ANTENNA_STRICT PASS: no marker over the kit's limits, minke in build/minke/results/ihp-sg13g2/minke/bus_layers_diodes/6_final_sealed.gds, 33 categories, 1990 s

Worst slack at sign-off, in ns (hold after the 50 ps hold uncertainty):

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - +1.2886
     - +1.9617
     - +2.1745
     - +0.1216
     - +0.0561
     - +0.0317
   * - shift
     - +1.9248
     - +5.0359
     - +6.5213
     - +0.2558
     - +0.1329
     - +0.0594

Worst paths, from sign-off's timing reports:

.. list-table::
   :header-rows: 1

   * - mode and check
     - from
     - to
     - slack (ns)
   * - func, setup at slow
     - ``u_rec_capture/u_macro1/u_macro`` (read data ``A_DOUT[37]``)
     - ``u_rec_capture/read_word_q[229]``
     - +1.289
   * - func, hold at fast
     - ``u_read_station1.q[0]``
     - ``u_rec_readout/word_q[0]``
     - +0.032
   * - shift, setup at slow
     - ``clk``
     - the ``rd_clk`` output
     - +1.925
   * - shift, hold at fast
     - ``u_ring_if/hub_write_data[8]``
     - ``u_ring_if/hub_write_data[6]`` (scan input)
     - +0.059

IR drop is 0.42% on VDD and 0.46% on VSS against 2.5%. Power on the bench's workload at typical is 59.9 mW,
of which the SRAMs take 17.5 mW, the clock 22.7 mW and the pads 5.6 mW (each lane counted with the
2.913 mW of its own run). The wire is 3,201,000 um and the cells take 601,990 um2. Coverage is 99.43% of
lines and 98.43% of branches, and the mutants 27 of 30 caught (19 of 20 in control logic). The record
check compared every figure with run 024's, within 2%. The DRC ran the kit's rules and its density
rules on the sealed and filled GDS, with the lanes, SRAMs and pad cells as black boxes, in 3,740 s.

The project's checks
--------------------

::

    check_floorplan: 30 passed, 0 failed, 0 pending                      (twlane, 3_place)
    check_floorplan: 54 passed, 0 failed, 32 pending                     (minke, 3_place)
    XCHECK PASS: 0 of 14 control outputs unknown from 0.5 to 200.0 us (netlist)
    SCAN_SHIFT PASS: 4 chains shift, lengths 1995 1995 1995 1993, 7978 of 7978 scan flops
    UTILIZATION PASS: minke 51.57% at 6_final.odb (at most 52.0%), twlane 63.35% at 6_final.odb (no target)
    PORT_SKEW func slow lane boundary: 1514 registers, insertion 3.249 ns, spread 0.316 ns, worst 0.234 ns from the mean (limit 0.300 ns) pass
    PORT_SKEW PASS: every group within its limit at 6_final.odb and 6_final.odb
    BUS_PLAN FAIL: 5 of 23 buses miss the plan at 6_final.odb, 0 timing exceptions on their paths, worst segment setup 1.501 ns, 47 segments timed and 0 untimed (func, slow)
    BOND_LIST PASS: 80 pads of build/minke/results/ihp-sg13g2/minke/bus_layers_diodes/6_final.odb in the order of flow/minke/bond_list.txt, written to build/bond_list/minke_bond_list.csv
    FLAT_TIMING PASS: worst setup 1.289 ns (func, slow), worst hold 0.032 ns (func, fast)

The five bus rows that miss do so on length alone (sample port 1.65 mm against 1.52, sample word 1.77
against 1.34, record write 2.93 against 2.74, record controls 2.20 against 1.93, register taps at the
lanes 2.01 against 1.61). The worst net of any bus off its layers is ``set_data[62]`` at 49 um, under the
limit of 50. ``make signoff`` exits with status 2, from the bus plan alone.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 022)
     - release 1.2 (this run)
   * - top setup (func slow), hold (fast)
     - +1.502 ns, +0.051 ns
     - +1.289 ns, +0.032 ns
   * - ECO rounds
     - 2
     - 1, then the bus-layer stage and one diode round
   * - bus-plan rows missing
     - 6 of 23 (3 on length, 3 through two single nets)
     - 5 of 23, all on length
   * - strict antenna check, lane and top
     - PASS, PASS
     - PASS, PASS
   * - scan chains
     - 2,006, 2,006, 2,006, 2,004 flops
     - 1,995, 1,995, 1,995, 1,993 flops

Not checked or open
-------------------

* Sign-off found lock, frozen, rebuilt and faults not applicable in this checkout.
* The run did not start from an empty build. Its stages' inputs equal run 024's, which built them from
  empty (runs/024-minke-development.rst), and the stage hashes confirmed it.
* The bus plan (5 of 23 rows, on length) and the top's 32 placement-region items stay open in
  ``signoff/pending``.
