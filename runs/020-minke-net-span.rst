020: long-net typing from 50 um
===============================

Run 019's bus-plan check left single nets over the plan's 50 um limit off Metal3 to Metal5 in most of the
rows that missed. We read the worst of them in run 019's final layout before the ECO:

::

    u_core/u_rec_capture/_0025_  pins 2  span 134 um  Metal2 32.9 + 57.8 + 16.0 um
    u_core/u_rec_capture/u_macro3/net13091  pins 2  span 118 um  Metal2 98.3 um
    u_core/record_ack  pins 3  span 99 um  Metal2 16.0 + 25.9 + 18.9 + 20.3 um
    u_core/u_smp_rx/pad_buffer_net_4714941  pins 2  span 100 um  Metal2 74.3 um

Each spans less than 150 um, the span from which the flow types a net onto Metal3 to Metal5, so the
router was free to run it upright on Metal2. The plan allows 50 um on one net, and it states 50 um as the
span under which the flow leaves a net on Metal2 to Metal5, which the flow did not do. The 50 um span
overflowed in run 013 on the fenced placement, so it was tried again on the unfenced one.

Run 020 is run 019's route stage and finish with the span set to 50 um, from run 019's clock tree
(its ``4_cts.odb``) at four threads, with ``BUS_LAYERS=1``. The flow of commit 9b6de6f
gives it. Sign-off's parasitics, electrical and slack checks and the bus-plan check then read the finished
database. It had no ECO, DRC, LVS or full sign-off.

::

    [INFO FLW-0954] Global route: 9764 long signal nets on Metal3 to Metal5.
    Total          4277582        465605           10.88%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.
    BUS_PLAN FAIL: 9 of 23 buses miss the plan at 6_final.odb, 0 timing exceptions on their paths, worst segment setup 1.743 ns, 47 segments timed and 0 untimed (func, slow)

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - run 019 before the ECO (span 150 um)
     - run 020 (span 50 um)
   * - typed nets at the first global route
     - 3,645
     - 9,764
   * - global-route overflow
     - 0
     - 0
   * - detailed-route violations at the end
     - 0
     - 0
   * - route stage at eight and four threads
     - 48 min (eight)
     - 77 min (four)
   * - bus-plan rows missing
     - 11 of 23
     - 9 of 23
   * - rows with a path over 2% off the planned layers
     - 3 (sample port, history, register taps by the channel)
     - 0
   * - worst segment setup (func, slow)
     - +1.737 ns
     - +1.743 ns
   * - setup and hold before an ECO (sign-off's slack check)
     - not run before the ECO
     - +1.113 ns, hold -0.029 ns at one shift endpoint (fast)
   * - load and slew misses before an ECO
     - 19 load misses (the ECO's log)
     - 19 load and 4 slew misses at slow

The sample port, the record fields and the three register-tap rows now pass. No row has more than 2% of
its wire off its planned layers. The nine rows left miss on length (sample word, record write, register
taps at the lanes, the three that the fences would fix) and on single nets with a long run off the layers
(``net15113`` with 544 um, ``net12550`` with 428 um, ``net13860`` with 285 um). We did not read where
those runs lie or why the router made them. The one hold miss is a
``set_toggle`` path into the set crossing's first stage, and the load misses are the class that the ECO
mends.

Run 019 has the 150 um span. Commit 9b6de6f puts the 50 um span into the flow under
``BUS_LAYERS=1``, so the next ``make signoff`` builds this layout, runs its ECO and signs it off.
