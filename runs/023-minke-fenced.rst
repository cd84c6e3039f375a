023: the placement fences taken to a routed top
===============================================

Run 023 built both levels from an empty build on a clean checkout of commit ee51e64 with the placement
fences on (``PLACEMENT_REGIONS=1``) at four threads, beside the release run of the same commit (run 022).
It took the top through the route stage and the finish, sign-off's parasitics, and the first ECO round,
which stopped. The floorplan check and the bus-plan check ran on the routed top before the ECO, and
sign-off's parasitics, electrical and slack checks ran on it with an output folder of their own.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - run 021 (fences off, eight threads)
     - run 023 (fences on, four threads)
   * - floorplan check on the placed top (check of commit ee51e64, names against rectangles)
     - 28 region items fail
     - 82 of 82 items pass
   * - top global route: overflow, wire
     - 0, 3,829,867 um
     - 0, 4,488,249 um
   * - top route stage
     - 38 min at eight threads
     - 80 min at four threads
   * - bus plan on the routed top before the ECO
     - (after the ECO) 6 of 23 rows miss, 3 on length
     - 9 of 23 rows miss, none on length
   * - setup, func slow, before the ECO (sign-off's slack check)
     - +1.521 ns after the first round
     - +0.478 ns
   * - hold before the ECO (sign-off's slack check)
     - (after the ECO) +0.051 ns
     - -0.622 ns at slow in shift, 2 endpoints from ``scan_in[0]`` into ``u_ring_rst_sync``
   * - electrical misses before the ECO
     - 1 pin after the first round
     - 8 items: one slew (``u_core/_230_/D`` 2.636 ns), loads on ``u_set_lane_station.q[6]`` (320 fF)
       and on a record macro's ``A_DOUT[29]`` (81 fF against 64)
   * - first ECO round
     - passed, then a second round
     - stopped in legalization (DPL-0016, ``u_report_station.q[3]``)

With the fences, every planned bus length holds in the routed top. The nine rows that miss do so on
layers: the sample and readout ports with 4.2% and 5.6% of their wire off Metal3 to Metal5, and seven rows
through single nets with 71 to 395 um off those layers (``u_core/net21567`` 395 um in the history row),
the class that run 021 showed on two nets (runs/021-minke-development.rst).

The ECO round stopped for two reasons that add up. The clock tree of the fenced top reaches the 182
registers that face the lanes between 3.144 and 3.774 ns, against 3.008 to 3.443 ns in run 021, while the
lanes aim at 3.574 ns, so the ECO's alignment put 539 buffers in front of early registers (4 in run 021).
The report station's fence, which holds 75.8% of its rows after placement by the floorplan check of commit
6a4848e, then had no site left for one of its registers. We have not read why the tree spreads wider with
the fences.

What was not run
----------------

* The second ECO round, the top's sign-off beyond parasitics, electrical and slack, DRC, the strict
  antenna check and the other project checks: the run stopped at the first ECO round.
* The steps for review rows C4 and C6 (diodes at fenced gates, fences sized from their groups' area):
  the diode step landed after this run (commit 8d434e8), and the fences are not yet sized again.
