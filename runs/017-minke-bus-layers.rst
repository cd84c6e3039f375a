017: bus layers in the route stage
==================================

The bus-plan check of run 014 found most rows failing on the layer rules, and its worst nets were typed
long nets with Metal2 runs of up to 2 mm. Run 017 looked for the cause on the global routes and tried the
fix that the cause called for. It starts from the clock tree of the release build (the same ``4_cts.odb``
as runs 014 and 016) and was run at four threads to detailed route and finish, with the route stage's
switch ``BUS_LAYERS=1`` (commit a9c0dd4). It had no ECO and no full sign-off.

Cause
-----

The global routes of run 014 held 90 mm of Metal2 runs longer than two gcells on 238 typed nets. Three
things put them there:

* The global router never gives the clock layer range to a net that touches a pad cell, whatever its type.
  Every net from or to a signal pad kept Metal2 (``scan_en_core``, ``rst_n_core``, the trips, the scan
  inputs and outputs, the sample inputs).
* The first pass keeps the typed nets on Metal3 to Metal5, but it leaves overflow in the gcell columns
  beside the lane pins. The extra iterations that remove it move runs onto Metal2 whatever the net's range,
  upright in the 80 um channels between the lane columns (22 mm at x 1,160 to 1,240 um alone). Metal4 was
  not full there (70 of about 130 tracks).
* The stage's own repairs and the antenna repair route the nets that they change inside the router,
  where the typing of ``long_nets.tcl`` does not reach.

Fix
---

With ``BUS_LAYERS=1`` the route stage keeps the long nets typed from its first global route to the end of
its antenna repair, sets the Metal2 capacity to zero over the lane array and 80 um to each side of it, and
puts a buf_4 beside the core pin of each of the 58 signal pads, so that the long part of each pad net no
longer touches the pad. The clock pads keep their trees.

::

    [INFO FLW-0948] Buffered 58 signal pads on the core side.
    [INFO GRT-0096] Final congestion report: ... Total 4303828 464531 10.79% 0 / 0 / 0
    [INFO DRT-0199]   Number of violations = 0.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - run 014 (release flow)
     - run 017
   * - long Metal2 guide runs after global route
     - 90.1 mm on 238 nets
     - about 2.3 mm
   * - global-route overflow
     - 0
     - 0
   * - detailed-route violations
     - 0
     - 0
   * - bus-plan rows missing
     - 15 of 23
     - 12 of 23
   * - rows with a path over 2% off the planned layers
     - 15
     - 4
   * - worst segment setup slack (func, slow)
     - +1.900 ns
     - +1.726 ns

The readout port, the lane reports and the record read request now pass, and so does the second path of
the register taps at the lanes. Four rows still have more than 2% of a path's wire off Metal3 to Metal5
(sample port 8.8%, history 12.7%, register taps by the channel 3.5%, record fields 3.1%), and most other
rows fall under 1%. The rest of the misses are single nets with a long run off the layers:
``set_data[61]`` (883 um) on the set buses, one record-write net (889 um), a record macro net (690 um) on
the record fields, 150 um on the time bus and 116 um on the register bus. The length misses (sample word,
record write, register taps at the lanes) stay, since nothing holds the strip units at their planned
places.

Sign-off's parasitics, electrical and slack checks on the finished database, before any ECO, read setup
+1.064 ns at slow, 25 hold endpoints of shift at fast under zero (worst -0.095 ns) and 19 driver loads over
their limit, the class of misses that the ECO mends on every build (run 016). No ECO, DRC, LVS or full
sign-off was run on it, so the switch stays off in the release flow.

Run 018: the records row and the antenna repair after detailed routing
-----------------------------------------------------------------------

Most of the long runs left in run 017 were not in its global routes. After detailed routing the flow
repaired 50 antenna violations with 74 diodes and routed those nets again, without the typing and with all
of Metal2, which put ``set_data[61]`` (906 um) and a record-write net (831 um) into the record channel. One
record macro net kept a 698 um Metal2 guide in the record channel itself. Run 018 (commit 4f4f5b4, the same
starting point and thread count) adds, under the same switch, Metal2 taken out across the records row at
full core width, the same typing and capacities for the antenna repair after detailed routing (a
``PRE_DETAIL_ROUTE_TCL`` hook), and the same capacities for the hold-fix rounds. Global routing had no
overflow, detailed routing ended at 0 violations and the antenna check at 0.

::

    BUS_PLAN FAIL: 11 of 23 buses miss the plan at 6_final.odb, 0 timing exceptions on their paths, worst segment setup 1.737 ns, 47 segments timed and 0 untimed (func, slow)

Long Metal2 in the final layout (pieces of 20 um or more on long nets) fell from 7.3 mm on 38 nets to
3.0 mm on 20. The time bus now passes, the record fields miss only on one net (89 um), the set buses'
worst net fell from 883 to 138 um and the record write's from 889 to 138 um. The second path of the
register taps at the lanes now misses on one net (100 um), a row that already missed on its first path.
The worst run left, 795 um, lies in the gcell column at the lane region's west edge, which the region
covers only in part. Run 018 had no timing or sign-off check beyond the parasitics that the bus-plan
check reads.

