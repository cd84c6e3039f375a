022: release 1.1, make signoff in one piece
===========================================

``make clean signoff`` and then ``make views`` were run once on a clean checkout of commit ee51e64, with
``build/`` a link to an empty folder, at eight threads as the Makefile sets. ``make signoff`` ran from
03:12 to 07:31 UTC (4 h 18 min) and ``make views`` for two minutes after it, with no step by hand. The
placement fences stayed off (``PLACEMENT_REGIONS`` = 0), and neither sign-off run was given extra
arguments. The flow differs from release 1.0 (run 016) as run 021 lists: diodes inside the lane at each
input with the pins' antenna areas in its abstract, spare cells in both levels, the bus-layer measures of
the route stage, and the lane's views in the top's stage hashes. Commit ee51e64 also runs each level's
strict antenna check beside that level's sign-off.

The run repeated run 021, the development run of commit 1a497a3: the top's routed netlist before the
ECO is the same file (equal checksums), the ECO took the same two rounds, and every figure below equals
run 021's.

Lane
----

::

    SIGNOFF PASS twlane: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
    ANTENNA_STRICT PASS: no marker over the kit's limits, twlane in build/twlane/results/ihp-sg13g2/twlane/base/6_final.gds, 33 categories, 66 s

The lane's setup slack is +1.161 ns and its hold slack +0.054 ns, with 78,034 um2 of cells, 2.913 mW and
0.024% IR drop. Its floorplan check passed 30 items.

ECO in two rounds
-----------------

::

    [INFO FLW-0953] Resized 19 drivers near their load limit and put buffers beside 10 drivers.
    [INFO FLW-0959] Buffered 4 SRAM inputs over 0.45 ns of slew.
    [INFO FLW-0957] Added 9 buffers in front of the lanes' clock pins.
    [INFO FLW-0958] Added 4 buffers in front of early registers that face the lanes, now 3.227 to 3.443 ns
    [INFO FLW-0946] Inserted 21 delay cells in front of hold endpoints.
    [INFO FLW-0947] Routing 173 nets again.
    FAIL  electrical   17 of 19 items passed, 99 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core/u_set_cdc/set_data[88]$_DFFE_PN0P_/Q 301.3 fF (at most 300)
    [INFO FLW-0953] Resized 3 drivers near their load limit and put buffers beside 0 drivers.
    [INFO FLW-0959] Buffered 1 SRAM inputs over 0.45 ns of slew.
    [INFO FLW-0947] Routing 19 nets again.
    signoff: the ECO's variant build/minke/results/ihp-sg13g2/minke/eco2 is signed off

Sign-off of the top
-------------------

``signoff run signoff/minke.toml -D results=build/minke/results/ihp-sg13g2/minke/eco2``, from the recipe::

    PASS  design size bench structure placement crossings equiv antenna grid parasitics
    PASS  electrical   19 of 19 items passed, 219 s
    PASS  slack        36 of 36 items passed, 226 s
    PASS  coverage corners constrained clocks exceptions sdc macros gatesim routing power mutants ir rtl
    PASS  lvs          26 of 26 items passed, 2722 s
    PASS  drc          3 of 3 items passed, 7286 s
            note: not counted: 955 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    PASS  levels goals record
    SIGNOFF PASS minke: 30 passed; not applicable: lock, frozen, rebuilt, faults
    ANTENNA_STRICT PASS: no marker over the kit's limits, minke in build/minke/results/ihp-sg13g2/minke/eco2/6_final_sealed.gds, 33 categories, 3824 s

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
     - +1.5020
     - +2.1227
     - +2.3095
     - +0.0933
     - +0.0937
     - +0.0508
   * - shift
     - +2.1269
     - +5.1634
     - +6.6112
     - +0.2109
     - +0.1157
     - +0.0508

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
     - +1.502
   * - func, hold at fast
     - ``u_iq_path.u_torque/integral[20]``
     - ``u_set_lane_station.q[13]`` (scan input)
     - +0.051
   * - shift, setup at slow
     - ``clk``
     - the ``rd_clk`` output
     - +2.127
   * - shift, hold at fast
     - ``u_iq_path.u_torque/integral[20]``
     - ``u_set_lane_station.q[13]`` (scan input)
     - +0.051

IR drop is 0.42% on VDD and 0.46% on VSS against 2.5%. Power on the bench's workload at typical is 59.1 mW,
of which the SRAMs take 17.5 mW, the clock 21.9 mW and the pads 5.6 mW (each lane counted with the
2.913 mW of its own run). The wire is 3,187,376 um, and the cells take 603,575 um2. The DRC ran 863 of the
kit's rules and its density rules on the sealed and filled GDS, with the lanes, SRAMs and pad cells as
black boxes. The top's sign-off ended with the DRC 7,286 s after it started, against 4,965 s in release
1.0.

Project checks
--------------

::

    check_floorplan: 51 passed, 31 failed   (the top's placement; the 31 are the placement-region items)
    XCHECK PASS: 0 of 14 control outputs unknown from 0.5 to 200.0 us (netlist)
    SCAN_SHIFT PASS: 4 chains shift, lengths 2006 2006 2006 2004, 8022 of 8022 scan flops
    UTILIZATION PASS: minke 51.59% at 6_final.odb (at most 52.0%), twlane 63.35% at 6_final.odb (no target)
    PORT_SKEW func slow lane boundary: 1514 registers, insertion 3.313 ns, spread 0.258 ns, worst 0.185 ns from the mean (limit 0.300 ns) pass
    PORT_SKEW func fast lane boundary: 1514 registers, insertion 1.562 ns, spread 0.147 ns, worst 0.078 ns from the mean (limit 0.300 ns) pass
    PORT_SKEW PASS: every group within its limit at 6_final.odb and 6_final.odb
    BUS_PLAN FAIL: 6 of 23 buses miss the plan at 6_final.odb, 0 timing exceptions on their paths, worst segment setup 1.714 ns, 47 segments timed and 0 untimed (func, slow)
    BOND_LIST PASS: 80 pads of build/minke/results/ihp-sg13g2/minke/eco2/6_final.odb in the order of flow/minke/bond_list.txt, written to build/bond_list/minke_bond_list.csv
    FLAT_TIMING PASS: worst setup 1.502 ns (func, slow), worst hold 0.051 ns (func, fast)

The bus plan misses the same six rows as run 021: sample word 1.77 mm (plan 1.34), record write 2.85 mm
(2.74) and register taps at the lanes 1.88 mm (1.61) on length, since the fences are off, and the two set
rows and the register bus through the single nets ``set_data[14]`` (350 um) and ``net14610`` (534 um) on
Metal2 in the channel column between the record macros, which the detailed router moved off their
Metal4 guides (runs/021-minke-development.rst). ``make signoff`` therefore ended with exit status 2, for
the bus plan and the top's placement regions, both listed in ``signoff/pending``. ``make views`` then
wrote every view of both levels (doc/integration.rst): LEF, GDS, netlists, Liberty, parasitics and
latency at the three corners, and the SDC of both modes.

The layout picture (runs/pictures/minke_run022.png, ``make picture BLOCK=minke`` on the ``eco2``
database) is byte-identical to run 021's.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0 (run 016)
     - release 1.1 (run 022)
   * - lane setup and hold
     - +1.140 ns, +0.050 ns
     - +1.161 ns, +0.054 ns
   * - top setup (func slow), hold (fast)
     - +1.094 ns, +0.048 ns
     - +1.502 ns, +0.051 ns
   * - ECO rounds
     - 1
     - 2
   * - strict antenna check, lane and top
     - not in the recipe; the same check fails run 019's GDS, with release 1.0's diodes, at 260 gates
     - PASS on both levels
   * - bus-plan rows missing
     - 15 of 23 (3 on length, 12 on layers)
     - 6 of 23 (3 on length, 3 through two single nets)
   * - spare cells
     - none
     - 40 in the lane, 272 in the top
   * - top power, IR drop on the worse rail
     - 59.5 mW, 0.44%
     - 59.1 mW, 0.46%
   * - ``make signoff``
     - 2 h 51 min
     - 4 h 18 min, with a second ECO round and 2 h 1 min of the top's sign-off (1 h 23 min in release
       1.0)

Not checked or open
-------------------

* Sign-off found lock, frozen, rebuilt and faults not applicable in this checkout.
* The bus plan (6 of 23 rows) and the top's 31 placement-region items stay open in ``signoff/pending``.
* runs/signoff.csv keeps run 021's figures, which this run repeated; the release run records nothing.
