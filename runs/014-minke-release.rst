014: the release build, ECO in two rounds
=========================================

``make signoff`` was started from an empty build on a clean checkout of commit 7297262. The lane was
built and signed off beside the top's flow::

    SIGNOFF PASS twlane: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults

The top's flow ran through detailed routing and then stopped at the fill step, because the route stage
wrote no ``5_route.sdc`` (earlier builds had one left from a stock route). Commit f712aea adds the copy to
the route stage, and the rest of the recipe was run from there in the same build, one command at a time.
Run 015 is the same ``make signoff`` from an empty build on commit f712aea.

Flow
----

* Global route with 3,550 nets typed above 150 um onto Metal3 to Metal5, no overflow. Detailed route and
  the antenna rounds ended at 0 violations.
* Lane branches after the tree: 18 buffers, every lane within 60 ps of the core's mean on estimates.
* Hold after the four rounds (flow estimates): func +0.10 ns fast, shift +0.14 ns slow and +0.10 ns fast.
* ``check_floorplan`` at ``3_place``: 50 items pass, and the 28 region items fail, since the fences stay
  off in this build (doc/plan.rst, "Placement regions").

ECO
---

Round one (variant ``eco``, from sign-off's parasitics of the routed top) resized 30 drivers over 90% of
their load limit, put 20 buffers in front of the lanes' clock pins and 6 in front of early facing
registers, and 92 delay cells in front of hold endpoints, and routed 369 nets again to 0 violations::

    [INFO FLW-0955] 182 registers face the lanes, clocked at 3.009 to 3.569 ns; the lanes aim at 3.369 ns
    [INFO FLW-0958] Added 6 buffers in front of early registers that face the lanes, now 3.239 to 3.569 ns

Its sign-off, stopped before DRC and LVS, passed every check it ran but electrical::

    FAIL  electrical   11 of 19 items passed
          fail slew/func/slow_1p08V_125C: 4 pins over; worst ...g_pair[0].g_macro[0].u_macro/u_macro/A_ADDR[4] 1.7 ns (at most 0.5952)
          fail capacitance/shift/slow_1p08V_125C: 2 pins over; worst wire16087/X 347.2 fF (at most 300), wire16086/X 324.7 fF

The two loads are buf_1 cells on the scan inputs whose nets reach an antenna diode 1.7 mm away, and the
slews are history macro address pins at the end of long wires. The ECO now buffers every SRAM input over
0.45 ns of slew at slow. Round two (variant ``eco2``, from round one's parasitics) resized 2 drivers,
buffered 9 SRAM inputs, added 1 delay cell and routed 22 nets again. No lane branch needed more.

Sign-off of round two
---------------------

``signoff run signoff/minke.toml -D results=build/minke/results/ihp-sg13g2/minke/eco2``. Its first run
passed every check up to LVS and was then killed by the kernel for memory, while run 015's sign-off ran
its DRC beside it, and was run again alone. When this record was written it had passed every check but
DRC, whose extra0 deck was still running::

    PASS  design size bench structure placement crossings equiv antenna grid parasitics
    PASS  electrical   19 of 19 items passed
    PASS  slack corners coverage exceptions clocks constrained sdc routing gatesim macros power ir
    PASS  mutants rtl
    PASS  lvs          26 of 26 items passed, 1929 s

The DRC decks that had ended: front, wells, density, extra1 to extra4 with no marker; extra5 (the
maximal rule set) with M2.d 423 and M3.d 33, all inside the six lanes, the markers that run 011's sign-off
did not count since the lanes are black boxes to the top's DRC; back with Pad.fR on every pad (528 on
Metal2, 80 on each of Metal3 to TopMetal1 and 107 on TopMetal2). None of the strap rules of run 011
(Slt.c, TM1.b, TM2.bR, TV2.a, TV2.b) marks anything.

Worst slack at sign-off, in ns:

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
     - +1.092
     - +2.246
     - +2.396
     - +0.304
     - +0.163
     - +0.076
   * - shift
     - +2.126
     - +5.160
     - +6.607
     - +0.304
     - +0.163
     - +0.052

IR drop 0.40% on VDD and 0.44% on VSS, against 2.5%.

Project checks on the database of round two
-------------------------------------------

::

    PORT_SKEW func slow lane boundary: 1514 registers, insertion 3.374 ns, spread 0.309 ns, worst 0.209 ns from the mean (limit 0.300 ns) pass
    PORT_SKEW func fast lane boundary: 1514 registers, insertion 1.569 ns, spread 0.212 ns, worst 0.121 ns from the mean (limit 0.300 ns) pass
    PORT_SKEW PASS: every group within its limit at 6_final.odb and 6_final.odb
    SCAN_SHIFT PASS: 4 chains shift, lengths 2006 2006 2006 2004, 8022 of 8022 scan flops
    XCHECK PASS: 0 of 14 control outputs unknown from 0.5 to 200.0 us (netlist)
    UTILIZATION PASS: minke 51.63% at 6_final.odb (at most 52.0%), twlane 62.28% at 6_final.odb (no target)
    BOND_LIST PASS: 80 pads of .../eco2/6_final.odb in the order of flow/minke/bond_list.txt
    BUS_PLAN FAIL: 15 of 23 buses miss the plan at 6_final.odb, 0 timing exceptions on their paths

Flat timing follows the sign-off run and had not run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - run 011 and 012
     - run 014
   * - DRC markers on the supply straps
     - 66
     - 0 (the decks that ended)
   * - pins over their load at slow
     - 3 (344, 342 and 301 fF)
     - 0
   * - lane boundary, worst from the mean at slow
     - spread 1.22 ns (run 010)
     - 0.209 ns (spread 0.309 ns)
   * - bus plan rows missing
     - 9 of 9 (first plan)
     - 15 of 23 (revised plan)

Run 015
-------

``make signoff`` from an empty build on a clean checkout of commit f712aea ran in one piece through both
levels (``SIGNOFF PASS twlane``), the top's flow and one ECO round. Its results equal run 014's round one,
as the flow repeats exactly at eight threads, and so did its sign-off, which failed electrical on the same
two loads and four SRAM address slews. It was stopped in DRC to give run 014's second sign-off the memory.
A one-piece run that includes the SRAM-input rule (commit 23d63ec) has not been made.
