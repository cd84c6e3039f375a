026: release 1.2, from an empty build
=====================================

``make clean signoff`` and then ``make views`` were run once on a clean checkout of commit 5eb0f34, at
eight threads as the Makefile sets. Its ``build/`` was an empty folder, nothing was copied into it, and
the checkout stayed at 5eb0f34 to the end (``git status`` clean after ``make views``). Neither sign-off
run was given extra arguments, and the placement fences were off. Commit 5eb0f34 differs from release
1.2's earlier commit 5d4a01f only in documents and in CI's order of steps, so every stage input is the
same. ``make signoff`` ran from 03:27 to 06:29 UTC (3 h 2 min) and ``make views`` for one minute after it.

The run repeated run 025 exactly. The lane's and the top's final databases have the same checksums as
run 025's, and every figure of both sign-off reports equals run 025's, apart from the time taken by the
RTL simulation. This run replaces run 025 as the run of release 1.2.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - step
     - ended (UTC)
   * - lane, synthesis to abstract
     - 03:31
   * - top, synthesis to final (global place 393 s, route 883 s, final 370 s)
     - 03:58
   * - ECO round one, with its check of parasitics, electrical and slack
     - 04:13
   * - bus-layer stage
     - 04:23
   * - strict antenna check of the bus-layer result (2,023 s), then the diode round
     - 05:07
   * - the top's sign-off, with the strict antenna check beside it, and the project's checks
     - 06:29

Lane
----

::

    SIGNOFF PASS twlane: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
    ANTENNA_STRICT PASS: no marker over the kit's limits, twlane in build/twlane/results/ihp-sg13g2/twlane/base/6_final.gds, 33 categories, 48 s

Setup +1.161 ns, hold +0.054 ns, 78,034 um2, 2.913 mW. The floorplan check passed 30 items.

ECO rounds
----------

Round one passed sign-off's parasitics, electrical and slack checks, so no second round ran. The
bus-layer stage took nine nets, and eight of them end with no Metal1 or Metal2 away from their pins::

    [INFO FLW-0981] 9 long nets run over 50 um on Metal1 and Metal2.
    [INFO FLW-0984] u_core/net15923: 56 um on Metal1 and Metal2 away from its pins after routing.

The strict antenna check failed on the result, and the diode round mended it::

    ANTENNA_STRICT FAIL: 8 markers over the kit's limits at 2 gates, worst Ant.b_Metal4 ratio 200.161 against 200, minke in build/minke/results/ihp-sg13g2/minke/bus_layers/6_final_sealed.gds, 33 categories, 2023 s
    [INFO FLW-0976] u_core/u_rec_capture/place13207/A (u_core/u_rec_capture/net13207) takes diode eco_strict_diode_0.
    signoff: the ECO's variant build/minke/results/ihp-sg13g2/minke/bus_layers_diodes is signed off

Sign-off of the top
-------------------

``signoff run signoff/minke.toml -D results=build/minke/results/ihp-sg13g2/minke/bus_layers_diodes``::

    PASS  lvs          26 of 26 items passed, 1832 s
    PASS  drc          3 of 3 items passed, 4237 s
            note: not counted: 955 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS minke: 30 passed; not applicable: lock, frozen, rebuilt, faults
    ANTENNA_STRICT PASS: no marker over the kit's limits, minke in build/minke/results/ihp-sg13g2/minke/bus_layers_diodes/6_final_sealed.gds, 33 categories, 2330 s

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

The worst paths are run 025's: ``A_DOUT[37]`` of the second record macro to
``u_rec_capture/read_word_q[229]`` for setup, and ``u_read_station1.q[0]`` to
``u_rec_readout/word_q[0]`` for hold at fast. IR drop is 0.46% at most (VSS) against 2.5%. Power on the
bench's workload at typical is 59.9 mW (SRAMs 17.5 mW, clock 22.7 mW, pads 5.6 mW). The wire is
3,201,000 um and the cells take 601,990 um2. The record check compared every figure with run 024's
(``runs/signoff.csv``), within 2%. LVS and DRC took longer than in run 025 (1,536 s and 3,740 s) because
a four-thread development build of the top ran beside them.

The project's checks
--------------------

::

    check_floorplan: 30 passed, 0 failed, 0 pending                      (twlane, 3_place)
    check_floorplan: 54 passed, 0 failed, 32 pending                     (minke, 3_place)
    XCHECK PASS: 0 of 14 control outputs unknown from 0.5 to 200.0 us (netlist)
    SCAN_SHIFT PASS: 4 chains shift, lengths 1995 1995 1995 1993, 7978 of 7978 scan flops
    UTILIZATION PASS: minke 51.57% at 6_final.odb (at most 52.0%), twlane 63.35% at 6_final.odb (no target)
    PORT_SKEW PASS: every group within its limit at 6_final.odb and 6_final.odb
    BUS_PLAN FAIL: 5 of 23 buses miss the plan at 6_final.odb, 0 timing exceptions on their paths, worst segment setup 1.501 ns, 47 segments timed and 0 untimed (func, slow)
    BOND_LIST PASS: 80 pads of build/minke/results/ihp-sg13g2/minke/bus_layers_diodes/6_final.odb in the order of flow/minke/bond_list.txt, written to build/bond_list/minke_bond_list.csv
    FLAT_TIMING PASS: worst setup 1.289 ns (func, slow), worst hold 0.032 ns (func, fast)
    signoff exit 2 Wed Dec 23 06:29:37 UTC 2026

The five bus rows miss on length alone (sample port, sample word, record write, record controls and the
register taps at the lanes), as in run 025. ``make signoff`` exits with status 2, from the bus plan
alone, so the design is not signed off.

Not checked or open
-------------------

* Sign-off found lock, frozen, rebuilt and faults not applicable in this checkout.
* The bus plan (5 of 23 rows, on length) and the top's 32 placement-region items stay open in
  ``signoff/pending``.
