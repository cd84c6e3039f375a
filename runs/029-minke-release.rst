029: release 1.3, from an empty build
=====================================

``make clean signoff`` and then ``make views`` were run once on a clean checkout of commit 494a944, at
eight threads as the Makefile sets. Its ``build/`` was an empty folder, nothing was copied into it, and
the checkout stayed at 494a944 to the end (``git status`` clean after ``make views``). Neither sign-off
run was given extra arguments, and the placement fences were off. ``make signoff`` ran from 04:05 to
07:12 UTC (3 h 8 min) and exited with status 2; ``make views`` ran for one minute after it and exited with
status 0.

Commit 494a944 differs from release 1.2's commit 5eb0f34 in three things:

* the top's TopMetal2 straps stand 5 um apart in each VDD/VSS pair, not 4 um, for the kit's recommended
  rule TM2.bR (doc/plan.rst, Power);
* both levels' sign-off runs TM2.bR as an own deck (``flow/drc/tm2_wide_space.drc``);
* the bench reads the loop settings and LOOP_STATUS after a core reset (run 028), and CI runs ``make
  mutant-cases``.

Nothing below TopMetal2 moved: the top's cell area, wire (3,201,022 um on Metal2 to Metal5), slack at
every corner, power, the ECO's steps and the strict antenna check's findings are the same as run 026's.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - step
     - ended (UTC)
   * - lane, synthesis to abstract
     - 04:09
   * - top, synthesis to final (global place 346 s, route 791 s, final 445 s)
     - 04:37
   * - ECO round one, with its check of parasitics, electrical and slack
     - 04:57
   * - bus-layer stage
     - 05:05
   * - strict antenna check of the bus-layer result (2,381 s), then the diode round
     - 05:57
   * - the top's sign-off, with the strict antenna check beside it
     - 07:07
   * - the project's checks
     - 07:12

Lane
----

::

    SIGNOFF PASS twlane: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
    ANTENNA_STRICT PASS: no marker over the kit's limits, twlane in build/twlane/results/ihp-sg13g2/twlane/base/6_final.gds, 33 categories, 35 s

Setup +1.161 ns, hold +0.054 ns, 78,034 um2, 2.913 mW. The floorplan check passed 30 items. Sign-off's
drc ran the own deck ``own/tm2_wide_space`` on the lane (pass; the lane draws no TopMetal2).

ECO rounds
----------

Round one passed sign-off's parasitics, electrical and slack checks, so no second round ran. The
bus-layer stage took the same nets as in run 026 and left ``u_core/net15923`` with 56 um on Metal1 and
Metal2 away from its pins. The strict antenna check failed on its result, at the same two gates, and the
diode round mended it::

    ANTENNA_STRICT FAIL: 8 markers over the kit's limits at 2 gates, worst Ant.b_Metal4 ratio 200.161 against 200, minke in build/minke/results/ihp-sg13g2/minke/bus_layers/6_final_sealed.gds, 33 categories, 2381 s
    [INFO FLW-0976] u_core/u_rec_capture/place13207/A (u_core/u_rec_capture/net13207) takes diode eco_strict_diode_0.
    signoff: the ECO's variant build/minke/results/ihp-sg13g2/minke/bus_layers_diodes is signed off

Sign-off of the top
-------------------

``signoff run signoff/minke.toml -D results=build/minke/results/ihp-sg13g2/minke/bus_layers_diodes``::

    PASS  bench        17 of 17 items passed, 30 s
    PASS  mutants      2 of 2 items passed, 995 s
    PASS  lvs          26 of 26 items passed, 1722 s
    PASS  drc          4 of 4 items passed, 4235 s
            note: not counted: 955 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS minke: 30 passed; not applicable: lock, frozen, rebuilt, faults
    ANTENNA_STRICT PASS: no marker over the kit's limits, minke in build/minke/results/ihp-sg13g2/minke/bus_layers_diodes/6_final_sealed.gds, 33 categories, 2245 s

The drc check's items are ``own/tm2_wide_space`` (pass, 1 rule ran), ``gds/wires``, ``gds/cells`` and
``deck`` (863 KLayout rules of the kit, density included), all passing. Before the ECO, the own deck was
also run by hand on the top's ``base/6_final_sealed.gds`` of this build: 0 markers at the rule's 5.0 um,
and 118 edge pairs, among them every strap pair over the core's width (x 333 to 4,007 um), when the
limit in a copy of the deck was raised to 5.01 um, so the deck reads the straps and they stand at
exactly 5.0 um.

Worst slack at sign-off, in ns (hold after the 50 ps hold uncertainty), equal to run 026's:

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

IR drop is 0.415% on VDD and 0.462% on VSS against 2.5%. Power on the bench's workload at typical is
59.9 mW (SRAMs 17.5 mW, clock 22.7 mW, pads 5.6 mW). The cells take 601,989 um2 and utilization is
51.57%. The mutants check caught 90% of the whole draw and 95% of the control draw with the bench of run
028. The record check compared every figure with ``runs/signoff.csv`` within 2%.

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

The five bus rows miss on length alone, the same rows with the same lengths as in run 026 (sample port
1.65 mm against 1.52, sample word 1.77 against 1.34, record write 2.93 against 2.74, record controls 2.20
against 1.93, register taps at the lanes 2.01 against 1.61). ``make signoff`` exits with status 2, from
the bus plan alone, so the design is not signed off.

Not checked or open
-------------------

* Sign-off found lock, frozen, rebuilt and faults not applicable in this checkout.
* The bus plan (5 of 23 rows, on length) and the top's 32 placement-region items stay open in
  ``signoff/pending``.
* The kit's other recommended rules (Pad.fR, and the npn and MIM counts, for devices that the design
  does not have) were not run as own decks; sign-off counts Pad.fR apart where the kit's bond pad meets
  its I/O cell.
* The checksums of this run's databases were not compared with run 026's, whose build is no longer on
  the machine; the equal figures above are the comparison.
