016: the release build, make signoff in one piece
=================================================

``make clean signoff`` was run once on a clean checkout of commit 885a8ed, with ``build/`` a link to an
empty folder. It ran in one piece from 08:25 to 11:16 UTC (2 h 51 min) and needed no step by hand. Both
levels, the ECO, the ECO's check, the top's sign-off and the project's checks ran from the recipe.

Lane and flow
-------------

::

    SIGNOFF PASS twlane: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults

The top's flow repeated run 014 exactly at eight threads: its final netlist is the same file (equal
checksums). ``check_floorplan`` on the top's placement passes its 50 scan and floorplan items and fails
the 28 placement-region items, since the fences stay off.

ECO in one round
----------------

Run 014's first round made misses of its own. Its ``repair_design`` placed buf_1 repeaters beside the scan
input pads and a fanout buffer 400 to 1,200 um from the two history address pins that it drove, and judged
them from their unrouted nets, which carry no parasitics in that session (347 fF on a 300 fF driver, 1.7
ns of slew against 0.595 at the history address pins). The ECO now runs no ``repair_design``. Every repair
comes from sign-off's parasitics of the routed top, with a margin under the Liberty limit:

* a driver over 90% of its load limit takes the next stronger cell of its kind;
* a driver with no stronger cell (a pad's core output, or a cell at its strongest), or a net with over
  2.0 ns of slew at any pin (80% of 2.507 ns), gets a buf_8 beside the driver that takes every load;
* an SRAM input over 0.45 ns of slew at slow gets a buf_4 beside it (75% of 0.595 ns).

::

    [INFO FLW-0953] Resized 24 drivers near their load limit and put buffers beside 17 drivers.
    [INFO FLW-0959] Buffered 6 SRAM inputs over 0.45 ns of slew.
    [INFO FLW-0957] Added 20 buffers in front of the lanes' clock pins.
    [INFO FLW-0958] Added 6 buffers in front of early registers that face the lanes, now 3.239 to 3.569 ns
    [INFO FLW-0946] Inserted 92 delay cells in front of hold endpoints.
    [INFO FLW-0947] Routing 360 nets again.

``make signoff`` then checks the round with sign-off's parasitics, electrical and slack checks, and runs a
second round only if one of them fails. None did::

    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    signoff: the ECO's variant build/minke/results/ihp-sg13g2/minke/eco is signed off

Sign-off
--------

``signoff run signoff/minke.toml -D results=build/minke/results/ihp-sg13g2/minke/eco``, from the recipe::

    PASS  design size bench placement structure antenna crossings equiv parasitics grid
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners coverage constrained clocks exceptions sdc routing macros gatesim power ir mutants rtl
    PASS  lvs          26 of 26 items passed, 2323 s
    PASS  drc          3 of 3 items passed, 4965 s
            note: not counted: 955 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    PASS  levels goals record
    SIGNOFF PASS minke: 30 passed; not applicable: lock, frozen, rebuilt, faults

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
     - +1.0941
     - +2.2452
     - +2.3956
     - +0.1974
     - +0.1078
     - +0.0476
   * - shift
     - +2.1268
     - +5.1606
     - +6.6075
     - +0.1975
     - +0.1078
     - +0.0476

The worst setup path is the record macro's read into ``read_word_q`` (+1.094 ns), as in run 014. The worst
hold path at fast, ``first_q[14]`` of the record capture into the report station, is the one endpoint under
+0.05 ns; the next is +0.0535 ns (shift). IR drop is 0.40% on VDD and 0.44% on VSS against 2.5%. Power on the bench's workload at typical is
59.5 mW, of which the SRAMs take 17.7 mW and the clock 22.1 mW (the lanes counted with the 2.943 mW of
their own run, the pads' own current left out). The DRC ran the kit's main and extra rules on the sealed
and filled GDS, with the lanes, SRAMs and pad cells as black boxes whose pins and edges are checked.

Project checks
--------------

::

    XCHECK PASS: 0 of 14 control outputs unknown from 0.5 to 200.0 us (netlist)
    SCAN_SHIFT PASS: 4 chains shift, lengths 2006 2006 2006 2004, 8022 of 8022 scan flops
    UTILIZATION PASS: minke 51.63% at 6_final.odb (at most 52.0%), twlane 62.28% at 6_final.odb (no target)
    PORT_SKEW func slow lane boundary: 1514 registers, insertion 3.385 ns, spread 0.321 ns, worst 0.221 ns from the mean (limit 0.300 ns) pass
    PORT_SKEW func fast lane boundary: 1514 registers, insertion 1.575 ns, spread 0.208 ns, worst 0.116 ns from the mean (limit 0.300 ns) pass
    PORT_SKEW PASS: every group within its limit at 6_final.odb and 6_final.odb
    BUS_PLAN FAIL: 15 of 23 buses miss the plan at 6_final.odb, 0 timing exceptions on their paths
    BOND_LIST PASS: 80 pads of build/minke/results/ihp-sg13g2/minke/eco/6_final.odb in the order of flow/minke/bond_list.txt
    FLAT_TIMING PASS: worst setup 1.094 ns (func, slow), worst hold 0.048 ns (func, fast)
    check_floorplan: 50 passed, 28 failed   (the top's placement; the 28 are the placement-region items)

The recipe's bus-plan check predates the segment timing. The current check (commit 8f4d92d), run on the
same database with sign-off's parasitics, gives the same 15 of 23 rows and times every segment::

    BUS_PLAN FAIL: 15 of 23 buses miss the plan at 6_final.odb, 0 timing exceptions on their paths, worst segment setup 1.900 ns, 47 segments timed and 0 untimed (func, slow)

``make signoff`` therefore ended with exit status 2, for the bus plan and the top's placement regions,
both listed in ``signoff/pending``. ``make views`` then wrote every view of both levels from the signed-off
databases (doc/integration.rst).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - run 014
     - run 016
   * - ECO rounds to pass electrical and slack
     - 2 (round one: 2 load misses, 4 SRAM address slews)
     - 1
   * - steps run by hand
     - the fill step's SDC, the rest of the recipe, round two
     - none
   * - DRC verdict of the top
     - open (extra0 deck still running)
     - 0 markers counted, SIGNOFF PASS
   * - bus-plan rows missing
     - 15 of 23
     - 15 of 23, every segment timed (worst +1.900 ns)

Not checked or open
-------------------

* Sign-off found lock, frozen, rebuilt and faults not applicable in this checkout.
* The bus plan (15 of 23 rows) and the top's 28 placement-region items stay open in ``signoff/pending``.
* One hold endpoint at fast sits 2 ps under the ECO's 0.05 ns target (+0.0476 ns after the 50 ps hold
  uncertainty, against run 014's +0.052 ns).
* Commit 382b0ae adds the switch ``BUS_LAYERS`` and a detailed-route hook. With the switch off, its route
  stage and finish, run from this run's clock tree at eight threads, gave the same final netlist and DEF
  as this run (equal checksums).
