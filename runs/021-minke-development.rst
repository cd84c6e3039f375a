021: development run of the release 1.1 flow
============================================

Run 021 built both levels from an empty build on a clean checkout of commit 1a497a3, at eight threads, as
``make signoff`` does, and judged them with sign-off and the project's checks. It is the development run
of the flow for release 1.1. The flow differs from release 1.0 (run 016) in these ways:

* every non-clock lane input has a diode inside the lane, joined below the pin's layer, and the lane's
  abstract carries each pin's gate and diffusion areas, so the top places no diodes beside the lane pins
  (1,098 in run 019),
* both levels carry spare cells (doc/integration.rst, Spare cells),
* the route stage's bus-layer measures are on (run 019) with the 50 um typing span (run 020), Metal4 keeps
  all its global-routing tracks, and the row-free gaps between the macro columns get a Metal2 obstruction
  that the detailed router also obeys,
* the top's stage hashes include the lane's and the SRAMs' views.

The placement fences stayed off (``PLACEMENT_REGIONS`` = 0). The top's sign-off left out DRC, which takes
over two and a half hours on the top, and recorded its figures (``TOP_SIGNOFF_ARGS="--only ... --record"``,
``LANE_SIGNOFF_ARGS=--record``), so runs/signoff.csv now holds run 021's figures. The strict antenna check
of the top ran beside sign-off, at four threads.

::

    SIGNOFF PASS twlane: 26 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults, record
    ANTENNA_STRICT PASS: no marker over the kit's limits, twlane in build/twlane/results/ihp-sg13g2/twlane/base/6_final.gds, 33 categories, 66 s
    Total          4597266        439056            9.55%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.
    ANTENNA_STRICT PASS: no marker over the kit's limits, minke in build/minke/results/ihp-sg13g2/minke/base/6_final_sealed.gds, 33 categories, 4253 s
    SIGNOFF PARTIAL minke (not signed off): 28 passed; not applicable: lock, frozen, rebuilt, faults, record; not run: drc
    ANTENNA_STRICT PASS: no marker over the kit's limits, minke in build/minke/results/ihp-sg13g2/minke/eco2/6_final_sealed.gds, 33 categories, 3731 s

The top's ECO took two rounds. After the first, sign-off's electrical check found one pin over its load at
the slow corner (``u_set_cdc/set_data[88]`` at 301.3 fF, limit 300 fF), and the second round resized it.
Sign-off then read the second round's database (variant ``eco2``).

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - run 019 (commit 4cacdc5)
     - run 021 (commit 1a497a3)
   * - lane setup and hold (sign-off)
     - +1.140 ns, +0.050 ns
     - +1.161 ns, +0.054 ns
   * - lane cell area
     - 76,715 um2
     - 78,034 um2
   * - lane strict antenna check
     - PASS
     - PASS
   * - diodes beside the lane pins at the top
     - 1,098
     - none
   * - top global route: overflow, wire
     - 0, 4,040,114 um
     - 0, 3,829,867 um
   * - top route stage at eight threads
     - 48 min
     - 38 min
   * - ECO rounds
     - 1
     - 2
   * - top setup, func slow (sign-off)
     - +1.025 ns
     - +1.502 ns
   * - top hold, fast, both modes (sign-off)
     - +0.047 ns
     - +0.051 ns
   * - top wire length (sign-off)
     - 3,368,670 um
     - 3,187,376 um
   * - top power, IR drop
     - 59.6 mW, 0.45%
     - 59.1 mW, 0.46%
   * - top strict antenna check
     - FAIL, 260 gates over the ratio of 200 (after the ECO)
     - PASS before and after the ECO
   * - top DRC
     - 0 markers
     - not run

The worst setup path at the slow corner in the functional mode runs from a record macro's read data to
its read register (``u_rec_capture/u_macro1/u_macro/A_DOUT[37]`` to ``read_word_q[229]``, +1.502 ns).
The worst hold path at fast runs in both modes from ``u_iq_path.u_torque/integral[20]`` into the scan
input of ``u_set_lane_station.q[13]`` (+0.051 ns). In the shift mode the worst setup at slow is the
``rd_clk`` output against ``clk`` (+2.127 ns output setup).

The project's checks on the signed-off databases (``eco2`` and the lane's final database):

::

    XCHECK PASS: 0 of 14 control outputs unknown from 0.5 to 200.0 us (netlist)
    SCAN_SHIFT PASS: 4 chains shift, lengths 2006 2006 2006 2004, 8022 of 8022 scan flops
    UTILIZATION PASS: minke 51.59% at 6_final.odb (at most 52.0%), twlane 63.35% at 6_final.odb (no target)
    PORT_SKEW func slow lane boundary: 1514 registers, insertion 3.313 ns, spread 0.258 ns, worst 0.185 ns from the mean (limit 0.300 ns) pass
    PORT_SKEW PASS: every group within its limit at 6_final.odb and 6_final.odb
    BUS_PLAN FAIL: 6 of 23 buses miss the plan at 6_final.odb, 0 timing exceptions on their paths, worst segment setup 1.714 ns, 47 segments timed and 0 untimed (func, slow)
    FLAT_TIMING PASS: worst setup 1.502 ns (func, slow), worst hold 0.051 ns (func, fast)
    BOND_LIST PASS: 80 pads of build/minke/results/ihp-sg13g2/minke/eco2/6_final.odb in the order of flow/minke/bond_list.txt, written to build/bond_list/minke_bond_list.csv

Six bus rows miss, against 12 in run 019 after its ECO and 15 in release 1.0. Three miss on length, as
expected with the fences off: sample word 1.77 mm (plan 1.34), record write 2.85 mm (2.74) and register
taps at the lanes 1.88 mm (1.61). The other three each have one net over 50 um off Metal3 to Metal5:
``set_data[14]`` with 350 um in the two set rows and the record write row, and ``net14610`` with 534 um
in the register bus. No row has more than 1% of its wire off the planned layers.

Both runs lie in the channel column between the second and third record macros (x 2,136 to 2,152 um, y 540
to 1,830 um), and both were there before the ECO (variant ``base``). The global route's guides, read from
``route.guide``, hold both nets on Metal4 in that column, where at y = 900 um no 7.2 um column carries more
than 12 guides on Metal4 (7 or fewer near these nets) against 15 tracks. The detailed router moved them one
track aside: ``set_data[14]`` runs on Metal2 at x = 2,152.32 um in seven stretches of 50 um between y = 590
and 1,245 um, each followed by 50 um on Metal4 at x = 2,151.84 um, beside two long nets on the next Metal4
tracks (``set_data[35]`` and ``u_smp_rx/_0430_``); ``net14610`` runs on Metal2 at x = 2,136 to 2,137 um from
y = 1,333 to 1,830 um. The installed detailed router has no layer range for a net: ``detailed_route`` takes
one bottom and one top routing layer for every net, so the typed layer range binds only the global route.
No flow change answers this yet.

A later reading of ``5_1_grt.odb`` corrects this for ``net14610``: ``route.guide`` is written before the route
stage's antenna repair, and the database after that repair already gives the net Metal2 guides and a
diode, so its Metal2 run most likely came from the repair's global reroute. Of the 22 typed nets with
over 50 um on Metal1 or Metal2 after the ECO, 20 had Metal2 guides. Only ``set_data[14]`` was moved off
Metal4 guides by the detailed router.

What was not run
----------------

* DRC of the top, and ``make views``. Both belong to the release run.
* The region scheme: the fences were off, so the bus plan's three length misses are expected to stand.
