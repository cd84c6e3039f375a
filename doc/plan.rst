Minke-TWR implementation plan
=============================

Minke-TWR is the protection front end of one line terminal of a transmission-line relay, built as a
standalone chip in IHP SG13G2 at 90 MHz. Three phase voltages and three phase currents arrive as 16-bit
samples at 1 MSa/s on a source-synchronous bus. Six traveling-wave lanes and an incremental-quantity
path with a directional element decide seven trips at a fixed latency. Two records of 2,048 sets are
kept around each arrival for double-ended fault location and are read out over a 16-bit port. Settings
and status travel on a slow serial register ring that is shared with the relay's other front-end parts.

The ports, registers and protocols are given in ``doc/interface.rst`` and the review findings in
``doc/design_review.rst``.

Levels
------

The chip has two levels. The traveling-wave lane is hardened once as ``twlane`` and placed six times,
because the six copies are identical and one closed block gives every channel the same structure and
latency. Everything else, with the eight SRAMs and the pad ring, is the top level ``minke``.

.. list-table::
   :header-rows: 1

   * - level
     - RTL top
     - configuration
     - contents
   * - ``minke``
     - ``minke`` (pads) over ``minke_core``
     - ``signoff/minke.toml``, ``designs/minke.json``
     - pad ring, clock and reset wrappers, all units except the lanes, 8 SRAMs, 6 ``twlane``
   * - ``twlane``
     - ``twlane``
     - ``signoff/twlane.toml``, ``designs/twlane.json``
     - differentiator-smoother, modal mixing, arrival detection, interpolation, time stamp

The modes are ``func`` and ``shift``.

Data flow
---------

Samples are captured at the south pads on ``smp_clk``, assembled into a set of six words and handed to
the core clock through a toggle synchronizer. The clock edge at which the core sees the synchronized
toggle of a set is cycle 0 of that set. From there the set travels on registered stations to the lanes,
the incremental-quantity path and the record writer.

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``smp_rx``
     - smp_clk
     - capture registers at the pads, set assembly, frame and length check, two set buffers, a toggle per
       set and one for each kind of error
   * - ``set_cdc``
     - clk
     - toggle synchronizers, qualified load of the 96-bit set, frame, length, overrun and sample-loss
       flags, good sets since the last break
   * - ``bus_station``
     - clk
     - one registered station of a long bus
   * - ``twlane`` x6
     - clk
     - filter, modal mixing, arrival detection, interpolation, stamp
   * - ``iq_decim``
     - clk
     - 50:1 averaging decimator (20 kSa/s), residual current
   * - ``iq_loops``
     - clk
     - six loop voltages and replica currents R·i + L·di/dt, one loop per cycle
   * - ``iq_history``
     - clk
     - four 512x64 SRAMs holding one power cycle (400 samples) of the twelve loop quantities
   * - ``iq_distance``
     - clk
     - deltas against one power cycle earlier and an incremental distance element per loop
   * - ``dir_torque``
     - clk
     - torque product, integrator, pickup compare and supervision in one cycle per loop
   * - ``trip_out``
     - clk
     - alignment of both paths to the fixed latency, start-up masks, trip registers at the pads
   * - ``time_base``
     - clk
     - PPS synchronizer and nanosecond counter with a corrected increment
   * - ``rec_capture``
     - clk
     - two records in four 2048x64 SRAMs, pre-trigger 256 and post-trigger 1,792 sets
   * - ``rec_readout``
     - clk, rd_clk_div
     - read pipeline, 128-to-16 serializer, throttle by ``rd_ready``
   * - ``ring_if``
     - ring_clk
     - serial frame receive and forward, request and acknowledge crossing to ``reg_hub``
   * - ``reg_hub``
     - clk
     - register bus master, identity and start-up state

The incremental-quantity units are grouped under ``iq_path``. Every unit keeps its own settings and
status on the register bus.

Traveling-wave lane
~~~~~~~~~~~~~~~~~~~

Each lane filters its own channel with a differentiator-smoother of ``DS_TAPS`` taps,

.. math::

   y[n] = \sum_{k=0}^{D/2-1} x[n-k] - \sum_{k=D/2}^{D-1} x[n-k], \qquad D = \mathrm{DS\_TAPS},

evaluated in parallel, so that its area follows the window. The result is 21 bits wide for every window
up to 20 taps. A lane sends its filtered value to the two other lanes of its group (voltages in lanes 0
to 2, currents in lanes 3 to 5) and forms its own mode from the three values of the same set, chosen by
tied select pins:

.. list-table::
   :header-rows: 1

   * - lanes
     - mode
     - value
   * - 0, 3
     - alpha
     - 2a - b - c
   * - 1, 4
     - beta
     - b - c
   * - 2, 5
     - ground
     - a + b + c

The scale factors of the Clarke transform are left out, since each lane has its own threshold. A lane
picks up when the magnitude of its mode exceeds 64 times its THRESHOLD register. An arrival is the
first set of a pickup (the lane did not pick up in the set before) in which the partner lane of the other
group (lane k and lane k + 3) also picks up. The arrival is forward when the two modes have opposite
signs.

The stamp is found after the decision and is not on the trip path. After an arrival the lane follows
the mode to its peak, the first set p whose successor is not larger. With A, B and C the magnitudes of
sets p - 1, p and p + 1, the offset in nanoseconds is

.. math::

   q = \left\lfloor \frac{1000\,|C - A|}{2\,(2B - A - C)} \right\rfloor, \qquad
   \mathrm{offset} = \begin{cases} q & C \ge A \\ -q & C < A \end{cases}

with q = 0 when the denominator is 0. The stamp is the time of set p plus the offset. The time of a set
is the time base's nanosecond count as loaded by the clock edge of cycle 1 of that set.

The lane's ports, with cycles numbered as in Trip latency:

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
     - valid
     - holds
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - core clock and core reset, active low
     -
     -
   * - ``mode_select``
     - in
     - 2
     - mode, tied: 0 alpha, 1 beta, 2 ground
     -
     -
   * - ``set_valid``
     - in
     - 1
     - a set is loaded
     - cycle 3
     - one cycle
   * - ``smp_data``
     - in
     - 16
     - the lane's own sample of the set
     - cycle 3
     - read with ``set_valid``
   * - ``time_ns``
     - in
     - 30
     - time of the set
     - cycle 3
     - read with ``set_valid``
   * - ``ds_out``
     - out
     - 21
     - filtered value, to the three lanes of the group
     - cycle 6
     - to the next set's cycle 6
   * - ``ds_a``, ``ds_b``, ``ds_c``
     - in
     - 21 each
     - filtered values of phases a, b and c of the group. The lane's own ``ds_out`` is ``ds_a`` with
       ``mode_select`` 0, ``ds_b`` with 1 and ``ds_c`` with 2.
     - cycle 6
     - to cycle 8
   * - ``pol_pickup``
     - out
     - 1
     - pickup in the set
     - cycle 9
     - to the next set's cycle 9
   * - ``pol_sign``
     - out
     - 1
     - 1 when the mode is negative
     - cycle 9
     - one cycle
   * - ``pol_partner_pickup``, ``pol_partner_sign``
     - in
     - 1 each
     - ``pol_pickup`` and ``pol_sign`` of the partner lane
     - cycle 9
     - one cycle
   * - ``arr_valid``
     - out
     - 1
     - arrival in the set
     - cycle 11
     - one-cycle pulse
   * - ``arr_forward``
     - out
     - 1
     - the arrival is forward, 0 without an arrival
     - cycle 11
     - one-cycle pulse
   * - ``arr_stamp_ready``
     - out
     - 1
     - a new stamp is stored
     - cycle 50 of set p + 1
     - one-cycle pulse
   * - ``reg_valid``, ``reg_write``, ``reg_select``
     - in
     - 1 each
     - an access, a write (0 for a read), the access is for this lane
     - any cycle c
     - one cycle, and a ``reg_valid`` held high repeats the access
   * - ``reg_address``
     - in
     - 2
     - 0 THRESHOLD, 1 STATUS, 2 STAMP_LO, 3 STAMP_HI
     - cycle c
     - read with ``reg_valid``
   * - ``reg_write_data``
     - in
     - 16
     - write data
     - cycle c
     - read with ``reg_valid``
   * - ``reg_ack``
     - out
     - 1
     - answer to an access for this lane
     - cycle c + 2
     - one cycle
   * - ``reg_read_data``
     - out
     - 16
     - read data, 0 in every other cycle
     - cycle c + 2
     - one cycle
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - in, out, in, in
     - 1 each
     - the lane's chain segment, scan shift enable and test mode, 0 in functional use
     -
     -

Incremental-quantity path
~~~~~~~~~~~~~~~~~~~~~~~~~

The decimator sums each channel over 50 sets and keeps the sum shifted right by two bits (20 bits).
The residual current is the sum of the three decimated phase currents. For decimated sample k the loop
quantities are:

.. list-table::
   :header-rows: 1

   * - loop
     - voltage
     - current
   * - AG, BG, CG
     - Va, Vb, Vc
     - Ia, Ib, Ic plus K0 times the residual current shifted right by 15 bits (K0 unsigned)
   * - AB, BC, CA
     - Va - Vb, Vb - Vc, Vc - Va
     - Ia - Ib, Ib - Ic, Ic - Ia

The replica current is (R·i + L·(i - i_prev)) shifted right by 15 bits, where i_prev is the loop current
of the previous decimated sample. R and L are unsigned. Voltages and replica currents are saturated to 20
bits and written to the history. The deltas against the same loop one power cycle (400 samples) earlier
are dv and di. The distance element picks up when the magnitude of dv - di exceeds DIST_KD times the old voltage
magnitude (15 fraction bits) plus 16 times DIST_MIN. The torque is -(dv·di) shifted right by 16 bits.
Supervision requires the magnitude of di above 16 times SUP_DIST and the replica current above 16 times SUP_OC.

In one cycle the torque step adds the torque to the loop's integral and decides forward when supervision
holds and the sum exceeds 256 times DIR_PICKUP. Without supervision the integral returns to zero. A loop
trips when its distance element picks up and its directional decision is forward.

Trip latency
------------

Both trip paths end in the same trip register at cycle L = 16. The limit is 18 cycles, and the two
spare cycles are held for stations that placement may still need. Each path is padded with plain
registers to land exactly on L. A cycle number below is the clock edge that loads the stage.

.. list-table::
   :header-rows: 1

   * - cycle
     - traveling-wave path
     - incremental-quantity path
   * - 1
     - set register loaded
     - set register loaded
   * - 2
     - station at the channel top
     - station to ``iq_path``
   * - 3
     - station at the lane array
     - decimator output on decimating sets
   * - 4 to 6
     - lane input registers, delay line, filter output
     - loop l quantities, cycles 4 + l to 6 + l
   * - 7, 8
     - group exchange, mode
     - loop l delta with the pre-read history, cycle 7 + l
   * - 9 to 11
     - threshold, partner exchange, qualified arrival
     - loop l distance and torque products, cycles 8 + l and 9 + l
   * - 12 to 15
     - lane report station, ``trip_out`` input, start-up mask, alignment
     - torque step of loop l in cycle 10 + l, loops 0 to 5 in cycles 10 to 15
   * - 16
     - trip register
     - trip combine in front of the trip register

On sets that do not complete a decimated sample the loop trips hold their value.

Breaks and start-up masks
-------------------------

A reset or a break in the samples never raises a trip. A break is a core reset, a frame or length
error, an overrun, or no set within 135 core cycles of the previous loaded set (which also raises sample
loss). An overrun is a set whose cycle 0 comes fewer than 80 cycles after the previous loaded set's, and
that set is dropped. Nominal sets come every 90 cycles, plus or minus one for the asynchronous clocks.

* Trip 6, the arrival flags written to the records and the record trigger are masked until
  ``DS_TAPS`` + 1 good sets have been loaded since the break. The one extra set provides the lane's
  pickup state of the previous set.
* A loop break is any break, or a register write that changes LOOP_R, LOOP_L or LOOP_K0. It restarts the
  decimator window, the decimated-sample count, the previous loop currents and the history pointer, and
  clears the integrals.
* Trips 0 to 5 are masked, and the integrals held at zero, for decimated samples 1 to 401 after a loop
  break. Sample 1 uses a cleared previous current for di/dt, and sample 401 subtracts sample 1, so
  sample 402 is the first decision made entirely from valid history.

Both masks act at fixed stages, so L never moves. Their state is readable on the ring (STARTUP).

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - organization
   * - history
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 4
     - one address per decimated sample, three 20-bit quantities per macro, 400 of 512 entries used
   * - records
     - RM_IHPSG13_1P_2048x64_c2_bm_bist
     - 4
     - two macros form one record of 2,048 words of 128 bits

A 2,048-word read takes most of the clock period, so record read data is registered next to the macro
before anything else sees it. The history is read ahead in the idle cycles of each set and written after
the new sample is computed, so a single port is enough. The BIST pins are tied inactive and A_DLY is tied
high as the datasheet asks.

The record word holds the six samples of the set in bits 95 to 0, the number of sets loaded since the
last accepted PPS edge, rollover or core reset (0 for the first) in bits 115 to 96, the six lane arrival
flags in bits 121 to 116, PPS-lost in bit 122 and sample loss in bit 123. When the edge or rollover falls
inside a set, the first is the earliest set whose time (Traveling-wave lane) comes from the restarted
count. Bits 127 to 124 are zero.

Every free record runs its pre-trigger continuously and counts the words written since it was freed. On
an unmasked arrival, while no record is capturing, the lowest free record keeps the 255 sets before the
arrival's set, that set and the 1,792 sets after it, and is then held until the host frees it. The record
reports its first address and the number of valid pre-trigger words. With no free record an arrival is
counted as lost. Arrivals during a capture belong to it. A free that arrives while the record is read out
waits for the last beat.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - notes
   * - clk
     - pad ``clk``
     - 11.111 ns
     - core, propagated tree from the north pad
   * - smp_clk
     - pad ``smp_clk``
     - 40 ns
     - asynchronous to clk, forwarded with the sample bus
   * - ring_clk
     - pad ``ring_clk``
     - 100 ns
     - asynchronous to clk
   * - rd_clk_div
     - divider on clk
     - 22.222 ns
     - clocks the readout port registers
   * - rd_clk
     - port ``rd_clk``
     - 22.222 ns
     - rd_clk_div inverted, so that its rising edge falls mid-data

The crossings are the set toggle with its two set buffers and the frame-error and length-error toggles
(smp_clk to clk), the ring request and acknowledge pair with their held address and data (ring_clk and
clk), ``rd_ready`` into rd_clk_div, PPS, and the resets. clk to rd_clk_div is synchronous and timed.

The tree builder puts the lanes on the macro tree, which reached them about 0.8 ns ahead of the core's
registers in run 010, and each lane adds its own insertion behind its pin (0.75 ns at slow, 0.34 ns at
fast), which the lane's timing views hide. Port skew asks every register at the lane boundary, on both
sides, to be within 0.3 ns of the group's mean at slow and fast. Two steps align them, both with buffers
rather than delay cells, so that the added delay scales with the tree between corners:

* After the tree, each lane's clock pin gets buffers until its registers' mean arrival (the pin's arrival
  plus the insertion that the lane's views record in ``twlane_CORNER.latency``) meets the mean of the
  core's registers on placement estimates.
* The ECO repeats this on sign-off's parasitics against the registers that launch into a lane or capture
  from it, aiming at their mean or 0.2 ns before the latest of them, whichever is later, and gives the
  ones more than 0.15 ns ahead of that buffers in front of their clock pins as well.

``rst_n`` resets the core, sample and readout domains through one reset synchronizer each, and
``ring_rst_n`` resets the ring domain alone. What a reset of one domain does:

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` (core, sample, readout)
     - No set is accepted and the trips are 0. The ring keeps forwarding frames and answers accesses to this
       chip with ready = 0 and ack = 0. Records, settings and the time base return to their reset values.
       After release the start-up masks close both trip paths until their refill is complete.
   * - ``ring_rst_n`` (ring)
     - The ring output is 0 and the frame in flight is lost. Protection keeps running and the trips are
       unaffected. A register-bus access that ``reg_hub`` had started completes whole.

Each reset is also synchronized into the other domain of the ring handshake and clears that end of the
pair. ``ring_if`` raises a request only when both ends read idle, so a write takes effect whole or not
at all, and the ring reports which.

In ``shift`` mode ``test_mode`` = 1 and ``scan_en`` = 1. Test clock muxes at the roots of smp_clk,
ring_clk and rd_clk_div select the clk pad and the reset synchronizers are bypassed to their pins, so
shift has one 25 MHz clock named ``clk`` and four balanced chains with no lockup latches. No chain ends on
the first stage of a synchronizer. Each lane carries one chain segment.

Pads and bond list
------------------

The chip has 80 pads of 80 um in the previous part's 80-ball wire-bond BGA. The board is reused, so the
order below is the board's and is kept.

.. list-table::
   :header-rows: 1

   * - side
     - order
   * - south, west to east (46)
     - IOVDD, IOVSS, smp_data[0..7], smp_frame, smp_clk, smp_valid, smp_data[8..15], VDD, VSS, VDD, VSS,
       rd_data[0..7], rd_valid, rd_clk, rd_ready, rd_data[8..15], IOVSS, IOVDD
   * - north, west to east (14)
     - IOVDD, VDD, trip[0..2], rst_n, clk, pps, trip[3..6], VSS, IOVSS
   * - west, south to north (6)
     - IOVSS, ring_rst_n, ring_clk, ring_in, ring_out, IOVDD
   * - east, south to north (14)
     - IOVDD, VDD, scan_in[0..3], scan_en, test_mode, scan_out[0..3], VSS, IOVSS

There are four core supply pairs (south 2, north 1, east 1) and five I/O pairs.

Outline
-------

The south edge sets the die width. With 46 pads of 80 um, 20 um of I/O fillers beside the supply pads,
two 180 um corners and 70 um each for the bond pad and the seal-ring offset on both sides,

.. math::

   W = 2\,(70 + 70 + 180) + 46 \cdot 80 + 20 = 4340\ \mu m .

The core sits 20 um inside the pad ring for the core ring, so it is 3,660 um wide. The height follows from
52% utilization with the lanes counted as macros.

With the corrected size (see Size below) the macros take 3.464 mm2 (four 2048x64 of 0.492, four 512x64
of 0.150 and six lanes of 0.150 mm2) and the top's cells about 0.50 mm2 once every flop is a scan flop,
3.97 mm2 in all. At 52% that asks for a core of 7.63 mm2, 2,085 um high over its 3,660 um, which also
holds the 2,069 um that the rows need (strip 200, records 40 + 627, lane array 80 + 386 + 80 + 386 + 80,
history 191). On the 3.78 um row grid this gives a core of 3,659.5 by 2,090.3 um and a die of 4,340 by
2,772 um. The placed top of run 005 in ``runs/`` measures 51.9% on this outline, and the routed top of run
006 51.7%.

The routed top of run 010 (the frozen RTL) measures 606,790 um2 of cells and 3,342,600 um2 of macros by
``scripts/utilization``, 3.949 mm2 in all. At 52% that asks for a core of 7.595 mm2, 2,075 um high over
its 3,660 um, which the 2,090 um core holds: run 010 measures 51.63%. The outline stands at 4,340 by
2,772 um.

Floorplan
---------

The core is arranged in four horizontal bands from south to north.

* The I/O strip along the south pads holds the sample capture registers under the sample pads, set
  assembly and ``set_cdc`` at the bottom of the channel, ``rec_capture`` and the record read pipeline along
  the middle, and ``rec_readout`` under the readout pads.
* The records row holds the four 2048x64 macros in R0 (MY for mirrored partners) with their pins on the
  bottom edge facing the strip, record 0 in the west pair and record 1 in the east pair, with a channel of
  about 250 um between the pairs for the buses that run north.
* The logic band holds the six lanes as a 3 x 2 array west of the channel, voltage lanes 0 to 2 in the
  upper row and current lanes 3 to 5 below, so that group neighbours sit side by side and partners one
  above the other. The incremental-quantity path ``iq_path``, which contains ``dir_torque``, lies east of
  the channel, ``reg_hub`` and ``ring_if`` at the west end, ``time_base`` in a strip across the
  incremental-quantity path and ``trip_out`` at the north middle.
* The history row along the north edge holds the four 512x64 macros in R0 (MY for mirrored partners),
  whose pins are on their bottom edge and face the band, as two pairs with a gap in the middle through
  which the clock, reset, PPS and trip pads reach the band.

Macros keep a 40 um halo and the channels carry soft placement blockages at their mouths.

Placement regions
~~~~~~~~~~~~~~~~~

Global placement does not keep the bands by itself (run 010 placed ``smp_rx`` and ``set_cdc`` in the
logic band), so every strip unit, every bus station and the units at the far ends of the long single-bit
nets are bound to a rectangle of rows. Each region is an exclusive fence, and no cell outside its group is
placed inside it. ``flow/minke/regions.txt`` holds the rectangles with the instance names that each one
takes. The floorplan check judges the database's groups: every member lies wholly inside its fence,
every other placed cell lies clear of every fence, the instances that regions.txt names are in their
groups, and each group fills at most 55% of its fence's rows. The fences are off by
default (``PLACEMENT_REGIONS`` = 0, the flow of the release runs), and ``PLACEMENT_REGIONS=1`` turns the
scheme below on. It stays off until a full run with the fences passes sign-off and the project's
checks. Trial 4 below comes closest.

We checked on a small netlist how the installed OpenROAD treats the three region types of the database
(EXCLUSIVE, INCLUSIVE and SUGGESTED). Global placement and detailed placement treat all three alike: a
group's members are placed inside its rectangle and every cell in no group is kept out of it. The
resizer (``repair_design``, ``repair_timing``, ``insert_buffer``) and the tree builder give the cells
that they add no group and put them where the net wants them, often inside a fence, and the next
legalization then moves them out to the fence edge. No region type admits such a cell, so the flow puts
the new cells into the groups instead:

* Global placement runs without the fences, and ``regions.tcl`` then takes each region's members by
  their names, adds the gates that synthesis named and that serve mainly another region's members
  (below), and moves the members onto their rectangle. The members are cut into two halves of equal cell
  area across the longer side of the rectangle, in the order that global placement gave them, the
  rectangle is cut in the same ratio, and each half is cut again in the same way. The members therefore
  fill the rectangle evenly, each beside the cells it was placed beside. With the fences present, global
  placement failed three ways: it counts every placement blockage against each fence (the channel
  blockages made ``iq_path`` 154% full, GPL-0301), without them it diverged in the small station fences
  (GPL-0305), and its timing-driven repair read the fenced cells at the origin (RSZ-2008). Its
  timing-driven repair is undone after each round (``GPL_KEEP_OVERFLOW`` = 0), since the buffers that it
  would keep stay behind when the units move.
* A gate that synthesis named (``_1512_``) carries only the name of its module, so the patterns give
  the hold multiplexers of a history macro's station to ``iq_path``. Such a gate joins another region
  when that region holds more than half of the members on its nets, each net counted by the share of
  its other pins, and nets with more than 20 pins are left out. A gate between two regions stays with its
  own. In trial 2 (below) 280 gates joined the four history stations this way, and the floorplan check
  holds such a gate to the group that it joined.
* Before every legalization from the place stage on (the place stage's, the tree's, the global route
  stage's, each hold-fix round's and the ECO's), ``region_groups.tcl`` puts each cell in no group whose
  centre lies inside a fence and that shares a net with a member, directly or through other such cells,
  into that fence's group, and moves it wholly inside the fence. It wraps ``detailed_placement``, so that
  the flow's own calls after repair and after the tree do it too. A cell inside a fence that serves none
  of its members is still moved out.

Trial builds
^^^^^^^^^^^^

Four trial builds of the top ran this scheme from synthesis to global routing at four threads, and only
trial 4 went on to detailed routing. They are compared below with run 019 (and with run 020 for the route
stage), whose flow had the fences off.

* Trial 1 was built on commit 2f797e5. It mapped each region's members by their rank along
  each axis apart, took every gate by its name alone, and kept ``time_base`` in a fence from y 1,800 to
  2,408. Its place stage ran before new members were moved wholly inside their fence, and its tree and
  global route ran outside the stage stamps.
* Trial 2 was built on commit 1a497a3 with that commit's lane (input diodes and spare cells), with the
  scheme's files of the commit that adds this section (as described above) and the regions of the table
  below. Its place and tree stages ran through
  ``make minke-cts``, and its global route and the three hold rounds ran as the route stage runs them,
  stopping before detailed routing.
* Trial 3 was built on commit 85efd13 with the bands of the iq_path side and the readout port region of
  the table below, spare clusters that join the fence holding their anchor (``place.tcl``), and the
  global route's setup repair asked for a margin of 0.5 ns. Its stages up to the tree ran through
  ``make minke-cts PLACEMENT_REGIONS=1``, and its global route and the three hold rounds ran as in
  trial 2.
* Trial 4 was built on commit 5eb0f34 with the rectangles of the table below, each sized from its
  group's cell area at global routing (doc/design_review.rst, row C6). The lane and the top's synthesis
  and floorplan were taken from the build of run 025, whose stage stamps matched the commit's inputs.
  Its stages up to the tree ran through ``make minke-cts PLACEMENT_REGIONS=1`` at four threads, its
  global route and the three hold rounds ran as in trial 2, and its route stage then ran in full.

Trial 1 missed at global routing, and reading its placement gave these causes:

* The half-perimeter wire length (HPWL) of the placed top grew 34% over run 019 (2.67 to 3.59 m), and
  half of that (0.46 m) lay on nets driven from ``u_history``. Its read-hold multiplexers have synthesis
  names, so they sat in the ``iq_path`` fence up to 2 mm from the station flops that they feed (net
  ``_0081_``, 3 um in run 019 and 2,040 um in trial 1). In trial 2, 280 such gates joined the four
  history stations, and the nets driven from ``u_history`` came to 0.41 m (0.32 m in run 019).
* Ranks along each axis apart keep each axis even but not the area. In trial 1, 7% of the 20 um bins of
  ``iq_path`` stayed empty and one in twenty was filled past 116%, so legalization spread the full bins
  and drew out the paths through them. A carry chain of the loop unit (``convert_low[0]`` to
  ``convert_high[22]``) ran 0.79 mm from cell to cell in run 019, 0.86 mm after the mapping,
  1.93 mm after the place stage and 2.90 mm after the tree, and it was the worst path at global routing
  (-1.51 ns before that stage's repair). With the cuts of trial 2 every bin holds cells, one in twenty is
  filled past 64%, and the same chain ran 1.08 mm after the mapping and 1.36 mm after the place stage.
* The ``time_base`` fence of 266 x 608 um held the unit at 31%, against 709 x 84 um in free placement,
  and 72 of its endpoints failed setup at the placed top (worst -1.95 ns, at the divider's
  ``quotient[14]``). The fence now ends at the history band (y 2,162) and holds the unit at 51%, and no
  endpoint of it failed at the placed top in trial 2.
* The place stage's repair found far more violations than in run 019 because global placement's own
  repair is undone in the fenced flow, so the buffers that run 019 added during global placement (3,912)
  are added in the place stage instead. Both flows added about the same number in all (4,220 in run 019,
  4,361 in trial 1, 4,199 in trial 2).

Two effects seen on earlier trial placements decided other details:

* A mapping that is linear over the span of each unit's members, as in run 013, let a few far members
  squeeze the rest into a corner (the middle 80% of ``iq_path`` took 150 of its 739 um), and
  legalization then moved the cells 90 um on average and nearly doubled the wire length.
* A new member that reaches over its fence's edge makes detailed placement place its whole group again.
  After the tree, a few wide clock buffers at the edges of ``iq_path``, ``time_base``, ``rec_readout`` and
  set assembly moved those units by 53 to 105 um on average (wire length +71%). Moved wholly inside, the
  same legalization moved cells 3.0 um on average (+3%).

.. list-table::
   :header-rows: 1

   * - figure
     - run 019 (route stage: run 020)
     - trial 1
     - trial 2
     - trial 3
     - trial 4
   * - floorplan check on the placed top
     - 28 region items fail
     - 78 of 78 items pass
     - 79 of 79 items pass
     - 82 of 82 items pass
     - 118 of 118 items pass
   * - region fill items over 55% on the placed top, then at global routing
     - fences off
     - not measured
     - not measured
     - 13, then 16 (``report_station`` 75.8%)
     - none, then none (``history01_station`` 53.7%)
   * - buffers added in global placement, then in the place stage's repair
     - 3,912, then 308
     - none, then 4,361
     - none, then 4,199
     - none, then 4,207
     - none, then 4,097
   * - legalization after repair: mean move, HPWL
     - 5.6 um, +6%
     - 10.4 um, +9%
     - 6.6 um, +4%
     - 6.2 um, +4%
     - 6.1 um, +4%
   * - HPWL of the placed top (all nets)
     - 2.67 m
     - 3.59 m
     - 3.24 m
     - 3.28 m
     - 3.33 m
   * - middle 80% of ``time_base`` at the placed top
     - 710 x 83 um (run 020)
     - not measured
     - 208 x 269 um
     - 668 x 87 um
     - 680 x 106 um
   * - readout port registers from their pads' centres at the placed top: mean, largest
     - 22 um, 34 um
     - not measured
     - 283 um, 543 um
     - 53 um, 99 um
     - 55 um, 90 um
   * - spare cells more than 20 um from their cluster's anchor at the placed top
     - no spare cells (commit 4cacdc5)
     - not measured
     - 160 of 374, up to 280 um
     - 1 of 374, just over 20 um
     - not measured
   * - setup at the placed top (slow, ideal clocks): worst
     - -2.726 ns, 17 endpoints (``rd_data``)
     - -3.311 ns, 89 endpoints (72 in ``time_base``)
     - -3.380 ns, 17 endpoints (``rd_data``)
     - -2.80 ns (``rd_data``), TNS -43.5 ns
     - -2.80 ns (``rd_data``), TNS -52.1 ns
   * - legalization after the tree: mean move, HPWL
     - 0.8 um, +1%
     - 3.0 um, +3%
     - 1.4 um, +1.5%
     - 0.9 um, +1%
     - 0.8 um, +1%
   * - setup after the tree's repair (both corners): worst, endpoints
     - -3.831 ns, 17 (``rd_data``)
     - -3.727 ns, 17 (``rd_data``)
     - -3.780 ns, 17 (``rd_data``)
     - -3.788 ns, 17 (``rd_data``)
     - -4.23 ns (``rd_data``), TNS -82.6 ns
   * - global route: wire length, overflow
     - 4,040,114 um, 0
     - 5,336,395 um, 0
     - 4,468,881 um, 0
     - 4,488,249 um, 0
     - 4,553,985 um, 0
   * - setup at global route (slow), before and after its repair
     - no violation
     - -1.326 ns on 41 endpoints, then -0.036 ns on 1
     - -0.867 ns on 66 endpoints (``time_base``), then +0.051 ns
     - -0.219 ns (``time_base``), 42 endpoints under 0.5 ns, then +0.582 ns with 5 gates resized
     - -0.853 ns (``iq_loops``), 71 endpoints under 0.5 ns, then +0.562 ns with 17 gates resized and 1
       buffer
   * - setup at the end of the global route step, after its antenna repair (slow)
     - +1.12 ns
     - -1.63 ns (TNS -4.98 ns)
     - +0.049 ns (TNS 0)
     - +0.582 ns (TNS 0)
     - +0.52 ns (TNS 0)
   * - hold at fast after the functional hold round
     - +0.10 ns, 4 delay cells
     - +0.05 ns, 23 delay cells
     - +0.10 ns, 12 delay cells
     - +0.10 ns, 4 delay cells and 2 buffers
     - +0.10 ns, 2 delay cells and 1 buffer
   * - hold in the shift rounds, slow then fast, as each round reports it
     - +0.10 ns, then +0.10 ns
     - not run to the end
     - -0.17 ns, then +0.07 ns
     - +0.11 ns, then +0.10 ns
     - +0.11 ns, then +0.05 ns
   * - setup after the three hold rounds (slow): worst, endpoints under 0.5 ns
     - +1.12 ns, none
     - not run to the end
     - +0.049 ns, 44 (30 in ``time_base``, 14 in ``iq_path``)
     - +0.582 ns, none
     - +0.533 ns, none
   * - bus plan lengths at the globally routed top (``scripts/bus_plan``, lengths only)
     - 3 of 23 rows over: sample word 1.75 mm (plan 1.34), record write 2.85 (2.74), register taps at
       the lanes 1.89 (1.61)
     - every row within
     - every row within
     - every row within
     - every row within

The 17 readout port endpoints fail at the placed top and after the tree in every build. At the placed
top the clocks are ideal, and after the tree the readout clock takes both corners' latencies in that
session.
The bus-plan lengths were read with ``scripts/bus_plan`` on each build's database after the global
route step, with the plan's rule on segment slack left out, since that database has neither routing
nor parasitics. Its layer figures therefore fail on every row and are not counted.

The floorplan check counted above judged region members by name. In its later form, which judges the
database's groups and each group's fill, trial 3's placed top passes 102 items and fails 13 region fill
items, and its globally routed top fails 16: the stations, ``trip_out`` and the register ring's fences
hold 58% to 76% of their rows against the limit of 55% (``report_station`` 75.8%, ``time_station`` 67.8%
and then 71.4%), while ``iq_loops``, ``time_base`` and ``iq_path`` stay at 50% to 55%. Trial 4 sizes the
fences from their groups' area at global route, and every item of the check passes on its placed top and
after its hold rounds (118 of 118).

Trial 2 keeps every region and every planned length, routes without overflow with 11% more global-route
wire than run 020 (trial 1: 32%), and its setup at the slow corner stays at +0.05 ns through the three
hold rounds. It is not ready for a full run. Setup at global routing misses the margin that the detailed
route and the ECO need: the divider of ``time_base`` (``interval`` to ``remainder``) reaches the stage
at -0.87 ns, and the stage's repair stops at +0.05 ns, where run 020 had +1.12 ns without repair. After
that repair the path takes 9.78 ns through 40 gates with 1.08 pF of load, 11 of them buffers of the
place stage's repair. The worst path to the same register in run 020 took 7.81 ns through 43 gates
with 0.78 pF, 4 of them buffers that global placement's repair had added and placed around. In the
fenced flow the place stage's repair is the first to buffer the unit, after it has been moved, and it
does not look at slack. The fence also folds the unit: the middle 80% of its cells span 208 x 269 um
in trial 2 against 710 x 83 um in run 020, where global placement laid it out as a strip through
``iq_path``, and the path runs 1.17 mm from cell to cell against 0.80 mm. A flat fence of the free
layout's shape beside ``iq_path`` was tried in trial 3. Run once more from trial 2's tree with the
stage's repair asked for a margin of 0.5 ns (``SETUP_SLACK_MARGIN``, which the flow does not set), the
global route step resized 12 gates, added no buffer and ended at +0.62 ns, which it kept through the
three hold rounds.

Trial 2 had two smaller misses as well:

* The shift round at the slow corner reported -0.17 ns of hold at its end, after its last legalization
  had moved 20 cells out of the fences. Read again from the written database in a new session, hold is
  +0.22 ns in that mode and corner, +0.07 ns in shift at fast and +0.10 ns in the functional mode at fast.
* The readout port registers are members of ``rec_readout`` and lie where the cuts put them, 0.61 mm of
  wire from their pads (0.06 mm in run 020). Their load is 0.15 pF, and the port misses setup at the
  placed top by 0.65 ns more than in run 019 under ideal clocks.

Trial 3 follows free placement on the iq_path side with three flat bands (see the notes on the regions
below), holds the readout port registers in the pad row, moves each spare cluster into the fence that
holds its anchor, and asks the global route's repair for 0.5 ns. It keeps every region and every planned
length, routes without overflow with 11% more global-route wire than run 020, and ends the three hold
rounds at +0.58 ns of setup with no endpoint under 0.5 ns. These results were measured:

* ``time_base`` keeps the free layout's shape (668 x 87 um for the middle 80% of its cells), and the
  worst path reaches the global route at -0.22 ns, against -0.87 ns in trial 2. The stage's repair
  resized 5 gates, added no buffer and stopped at +0.58 ns. The worst path (``interval[0]`` to
  ``remainder[5]``) then takes 9.69 ns through 39 gates with 0.96 pF of load, 11 of them buffers of the
  place stage's repair, and runs 1.38 mm from cell to cell at the placed top. The place stage's repair
  still buffers the unit without looking at slack, so without the margin the stage would have ended
  below +0.5 ns, as trial 2 did.
* The readout port registers lie 53 um on average from their pads' centres (99 um at most), and setup at
  the placed top improved from -3.38 to -2.80 ns on the readout port (run 019: -2.73 ns). The bus-plan
  length of the port fell from 0.61 to 0.12 mm.
* Every spare cluster joined its fence (34 of 34), and after the place stage one of the 374 spare cells
  lies just over 20 um from its anchor, against 160 in trial 2.
* Every hold round ended at +0.10 ns or better, the shift round at the slow corner included.
* The time bus and the set strobe came out shorter than in trial 2 (1.52 and 1.66 mm against 1.83 and
  1.81), since the ``set_time`` registers stay beside the time station. The time restart rose from 1.52
  to 1.79 mm (plan 2.48) and the row inside ``iq_path`` from 0.62 to 0.71 mm (plan 1.36).

Two of the plan's rows no longer follow from the rectangles alone (Long buses, Lengths). From the
``iq_loops`` fence to the ``iq_path`` fence the largest distance is 1.58 mm against the 1.36 mm of the
row inside ``iq_path``, and the enable gates of ``set_time`` stayed in the ``time_base`` strip, so the
set strobe's bound is 2.89 mm against 2.75 mm. The routed lengths of both rows are within the plan in
trial 3 (0.71 and 1.66 mm), but a full run must still measure them.

Trial 3 meets the global-route targets that a full run with the fences needs. It has not been routed in detail, and has had no ECO
and no sign-off, so the margin of +0.58 ns at global routing is the only evidence that detailed routing
and the ECO will close, against the +1.12 ns that run 020 had without fences.

Trial 4 keeps the scheme and the flow of trial 3 and changes only the rectangles. They were derived from a
build of the same commit with trial 3's rectangles, which failed 13 fill items after placement and 18
after the hold rounds (``report_station`` 78.2%, ``register_west`` 76.6%, ``history11_station`` 71.9%).
Each fence took the whole rows or sites that hold that build's group area at 46%, grown away from the far
ends of the buses it serves where it could (see the notes on the regions below). These results were
measured:

* Every item of the floorplan check passes after placement and after the hold rounds. After the hold
  rounds the groups fill 11% to 49% of their rows (``read_station1`` the most), apart from the two history
  stations over the lanes, at 53.3% and 53.7%.
* Those two stations could not be sized for 46%. Above the lane array the band under the history macros
  holds the only rows, and it takes the buffers of the nets that cross the array and the clock buffers at
  the lanes' and macros' pins (185 cells in the three free rows of trial 3's rectangles). With the
  stations over all nine rows of the band, and then over eight, the tree's legalization failed
  (DPL-0036, on six and then four such cells over lanes 0 and 1). They now take seven rows and the band's
  width up to ``history_request``, which moved east over the channel column.
* Global routing has no overflow, with 4,553,985 um of wire (4,495,507 um with trial 3's rectangles).
* Setup at the slow corner reaches the global route at -0.853 ns with 71 endpoints under 0.5 ns (worst
  in ``iq_loops``, then ``time_base``), against -0.347 ns and 46 with trial 3's rectangles. ``time_base``,
  whose fence grew three rows to each side, already misses by 0.56 ns on the core clock at the placed top
  (+0.15 ns with trial 3's rectangles). The stage's repair resized 17 gates and added one buffer, and setup
  is +0.52 ns at the end of the step and +0.533 ns after the three hold rounds, with no endpoint under
  0.5 ns (+0.619 ns with trial 3's rectangles). After the rounds the worst path (``select_delay[3]`` to
  ``entry_voltage[5]`` in the loop unit) runs 1,099 um from cell to cell against 1,057 um, and the worst in
  ``time_base`` (``window_high[0]`` to ``remainder[26]``) 1,165 um against 1,064 um, in fences that grew
  49 um and 22 um in height.
* Hold, read again in a new session of each mode and corner after the rounds, is +0.101 ns in the
  functional mode at fast, +0.206 ns in shift at slow and +0.045 ns in shift at fast (trial 3's
  rectangles: +0.101, +0.274 and +0.101 ns). The shift round at fast added 111 hold buffers and ended at
  +0.05 ns by its own report.
* Every planned length holds at global routing. Against trial 3's rectangles the lane reports rose from
  2.74 to 2.81 mm (plan 3.41) and the row inside ``iq_path`` from 0.95 to 1.02 mm (plan 1.36), and the
  register taps at the lanes stayed at 1.57 mm (plan 1.61).
* A larger fence moves the far corner of its hops, so six more rows no longer follow from the rectangles
  alone (Long buses, Lengths), besides the two above. Taken the same way, the set to the lanes comes to
  3.58 mm (plan 3.54), the set to ``iq_path`` and ``trip_out`` to 4.43 mm (4.42), the history to 5.52 mm
  (5.46), the register taps at the lanes to 1.64 mm (1.61) and by the channel to 1.58 mm (1.55), and the
  traveling-wave mask state to 2.76 mm (2.74). The bound of the row inside ``iq_path`` grows from 1.58 to
  1.78 mm. The measured lengths of all eight are within the plan, and a full run must measure them again.

Global routing of trial 4 had no overflow, setup of +0.533 ns and every fill item passing, so its route
stage then ran in full (``make minke-route PLACEMENT_REGIONS=1`` at four threads, 38 minutes). It
repeated the global route and the hold rounds with the same figures, and the detailed router ended with
no violation and the antenna check with none, after three rounds of repair that added 169 diodes (104 of
them at fenced gates joined their gate's group). On the routed top, before any ECO:

* The bus-plan check finds 8 of 23 rows missing, none on length, with segment slack not judged: the two
  ports on their share of wire off Metal3 to Metal5 (2.8% and 5.4%), and six rows through single nets
  with 130 to 191 um off those layers (``top_data[5]`` 182 um). Run 023 missed 9 rows, also none on
  length.
* The flow's own extraction (OpenRCX) with the flow's constraints gives +1.034 ns of setup at slow and
  +0.017 ns of hold at fast, the latter inside the history station of macro 0.
* The floorplan check fails four region items. The last antenna round put seven diodes on two nets of
  unfenced buffers in the record macros' wrappers, and they lie in no group inside the fences of the two
  east read registers, ``read_station1`` and ``rec_readout`` (review row C4). Every fill stays within 55%
  (``history01_station`` 54.0%).

The same rectangles were then built again through ``make`` at eight threads (run 027, commit aa41a05's
``regions.txt``, ``PLACEMENT_REGIONS=1``), from the top's global placement to its final stage, and taken
on through one ECO round and the bus-layer stage as ``make signoff`` runs them. The strict antenna check,
the diode round, DRC, LVS and the rest of sign-off were not run. Sign-off's parasitics, electrical, slack
and routing checks were run on the results:

* Before the ECO, setup is +0.551 ns at slow, and hold misses in shift by 0.652 ns at one scan input
  (``scan_in[0]`` to the second stage of the ring's reset synchronizer), with three loads over 300 fF.
  The ECO round put 37 delay cells at hold endpoints and legalized without a failure in every fence
  (run 023's first round stopped in legalization in the report station's fence), and then passed the
  three checks with setup +0.550 ns and hold +0.041 ns.
* The bus-layer stage took 25 nets (9 in run 026, fences off) and left at most 39 um of one on Metal1
  and Metal2. Its antenna check then found violations, which the release runs never did there, and two
  faults of the stage showed: the nested typing of the fences' antenna repair lost its record of the
  clock nets, and the detailed route after the repair, started without pin access, stopped on an
  assertion at the new diodes. Both are fixed in ``long_nets.tcl`` and ``bus_layers_eco.tcl``. After
  the stage the four checks pass (setup +0.550 ns, hold +0.041 ns, 3,864,979 um of wire against
  3,201,022 um in run 026).
* ``scripts/bus_plan`` passes 21 of 23 rows, with every length and every segment's setup met (worst
  +1.760 ns). The two ports miss on the share of their wire off Metal3 to Metal5 (sample port 2.8%,
  readout port 5.4%), as they did in run 023.
* The floorplan check fails three fill items after the stage, all in the channel column:
  ``set_lane_station`` 60.6%, ``report_station`` 58.7% and ``time_station`` 55.8%, since the ECO and
  the stage add cells there. Every member item passes.

Each fence is sized from its group's cell area at global routing after the hold rounds, which counts the
cells that repair, the tree, hold fixing and the antenna repair have added to the group, for a fill of
about 46%. The ECO's cells then still fit under the check's limit of 55%. No fence closes a column of
rows. The first placement with regions packed set assembly, ``set_cdc``, ``rec_capture`` and ``time_base``
at 55% into small boxes where the buses converge, and its global route overflowed by 6,291 at the strip
centre (x 1,750 to 2,250, y 250 to 500) and around ``time_base`` (x 2,000 to 2,500, y 2,000 to 2,500). The
strip units are therefore spread along the strip, with 25 to 50 um between their fences for the buffers
that join no region. The strip units stop one row below the record read registers, so the row at y 518 to
522 stays free from x 1,300 to 3,430. With the gaps, the pad rows at y 340 to 348 east of x 2,005 (apart
from the readout port registers in the lower one) and the rows at y 522 to 537 between the read registers,
it takes the clock leaf buffers of the strip flops and the hold and repeater buffers of the hops between
the strip units.

On the iq_path side the fences follow free global placement, which lays the decimator and the loop unit
out below y 1,700, ``time_base`` as a strip of about 710 x 83 um level with the time station (y 1,700 to
1,810), and the distance element, ``dir_torque`` and the register block above it up to the history band
(run 019's flow on the current netlist at 8 threads). Three flat fences take these bands, with three free
rows (11 um) between them. ``iq_loops`` grows to the south and ``iq_path`` to the east past register
station 2, since the history band lies above it and ``time_base`` below. ``time_base`` in a fence of 266 x
362 um in the channel column (trial 2) was folded to 208 x 269 um, and its divider ran 1.17 mm from cell
to cell against 0.80 mm free. The 30 ``set_time`` registers that launch the time bus sit beside the time
station, where free placement puts them, in their own fence in the channel column, so that the time bus
does not take the length of the strip. The channel column above y 1,845 and the north gap (apart from
``trip_out``) keep their rows free, and each band has free rows to the west and east.

The stations in the channel column grow in rows, not in width. The column is 170 um wide between the lane
array's halo and the bands of the iq_path side, and the lanes' set and time pins run along its west side
from y 1,356 to 2,090, so a taller station keeps its registers beside the pins, where a wider one would
take rows from ``time_base`` level with the time station. The channel-top station and register station 1
stack up from the channel's blockage to y 1,361. The report, set, time and ``time_output`` stations stack
from y 1,656 to 1,845 about the middle of the lanes' pins.

Outside the macros and their halos the floorplan database has rows in these areas (die coordinates, um):

* the strip, y 340 to 537 across the core (x 340 to 4,000),
* the channel column, x 2,085 to 2,255, which runs up the record channel (soft-blocked up to y 1,207) and
  on beside the lane array's halo,
* two bands of nine rows across the core, y 1,247 to 1,281 under the lanes and y 2,162 to 2,196 under the
  history macros,
* the west end, x 340 to 765, and the iq_path side, x 2,255 to 4,000, both from y 1,281 to 2,162,
* the north gap between the history pairs, x 1,990 to 2,351, from y 2,196 to the core's top at 2,431.

The table gives each fence with its group's cell area and fill at global routing after the hold rounds
of trial 4. The rectangles were derived from the same figures on a build of commit 5eb0f34 with trial
3's rectangles, each taking the whole rows or sites that hold that group at 46% in the direction given
in the notes below.

.. list-table::
   :header-rows: 1

   * - region
     - holds
     - x (um)
     - y (um)
     - group at global route (um2)
     - fill
   * - sample_capture
     - ``smp_rx`` capture registers
     - 485 to 2,005
     - 340 to 348
     - 1,241
     - 11%
   * - set_assembly
     - the rest of ``smp_rx``
     - 1,300 to 1,640
     - 348 to 518
     - 20,723
     - 36%
   * - set_cdc
     - ``set_cdc``
     - 1,690 to 1,980
     - 348 to 518
     - 22,882
     - 46%
   * - record_write_station
     - ``u_record_write_station``
     - 2,010 to 2,134
     - 348 to 518
     - 9,275
     - 44%
   * - rec_capture
     - ``rec_capture`` but its read registers
     - 2,164 to 2,500
     - 348 to 518
     - 25,511
     - 45%
   * - read_station0
     - ``u_read_station0``
     - 2,530 to 2,655
     - 348 to 518
     - 9,722
     - 46%
   * - record0_read_low
     - read register of macro 0 (``read_word_q`` 128 to 191)
     - 446 to 1,210
     - 522 to 537
     - 4,919
     - 43%
   * - record0_read_high
     - read register of macro 1 (192 to 255)
     - 1,271 to 2,035
     - 522 to 537
     - 4,890
     - 42%
   * - record1_read_low
     - read register of macro 2 (0 to 63)
     - 2,305 to 3,069
     - 522 to 537
     - 4,815
     - 42%
   * - record1_read_high
     - read register of macro 3 (64 to 127)
     - 3,130 to 3,894
     - 522 to 537
     - 4,853
     - 42%
   * - read_station1
     - ``u_read_station1``
     - 2,680 to 2,820
     - 348 to 518
     - 11,595
     - 49%
   * - readout_port
     - ``rec_readout`` port registers (``rd_data``, ``rd_valid``)
     - 2,330 to 3,840
     - 340 to 344
     - 1,238
     - 22%
   * - rec_readout
     - the rest of ``rec_readout``
     - 2,850 to 3,430
     - 363 to 518
     - 25,680
     - 29%
   * - set_top_station
     - ``u_set_top_station``
     - 2,085 to 2,255
     - 1,210 to 1,312
     - 8,029
     - 46%
   * - register_channel
     - ``u_request_station1``, ``u_answer_station1``
     - 2,085 to 2,255
     - 1,312 to 1,361
     - 3,816
     - 46%
   * - report_station
     - ``u_report_station``
     - 2,085 to 2,255
     - 1,656 to 1,671
     - 1,115
     - 43%
   * - set_lane_station
     - ``u_set_lane_station``
     - 2,085 to 2,255
     - 1,671 to 1,773
     - 7,422
     - 43%
   * - time_station
     - ``u_time_station``
     - 2,085 to 2,255
     - 1,773 to 1,811
     - 2,749
     - 43%
   * - time_output
     - ``time_base`` registers ``set_time``
     - 2,085 to 2,255
     - 1,814 to 1,845
     - 2,132
     - 42%
   * - history00_station
     - station of history macro 0 (``g_pair[0].g_macro[0]``)
     - 340 to 1,180
     - 2,170 to 2,196
     - 11,840
     - 53%
   * - history01_station
     - station of history macro 1
     - 1,204 to 2,080
     - 2,170 to 2,196
     - 12,440
     - 54%
   * - history10_station
     - station of history macro 2
     - 2,394 to 3,157
     - 2,162 to 2,196
     - 11,866
     - 46%
   * - history11_station
     - station of history macro 3
     - 3,187 to 4,000
     - 2,162 to 2,196
     - 12,385
     - 45%
   * - history_request
     - request station of all four history macros
     - 2,110 to 2,206
     - 2,162 to 2,196
     - 1,098
     - 34%
   * - trip_out
     - ``trip_out``
     - 1,990 to 2,351
     - 2,400 to 2,419
     - 2,804
     - 41%
   * - register_hub
     - ``reg_hub``, ``ring_if``
     - 340 to 765
     - 1,399 to 1,467
     - 13,338
     - 46%
   * - register_west
     - ``u_request_station0``, ``u_answer_station0``
     - 701 to 765
     - 1,659 to 1,788
     - 3,659
     - 45%
   * - register_east
     - ``u_request_station2``, ``u_answer_station2``
     - 3,095 to 3,159
     - 1,663 to 1,784
     - 3,583
     - 46%
   * - iq_loops
     - ``iq_decim`` and ``iq_loops`` (``u_iq_path.u_decim``, ``u_iq_path.u_loops``)
     - 2,270 to 3,090
     - 1,353 to 1,680
     - 121,530
     - 46%
   * - time_base
     - the rest of ``time_base``
     - 2,270 to 3,090
     - 1,690 to 1,833
     - 54,171
     - 46%
   * - iq_path
     - the rest of ``iq_path`` with ``dir_torque``, but the history stations
     - 2,270 to 3,241
     - 1,842 to 2,158
     - 140,985
     - 46%

Notes on the regions:

* The capture registers stand at their pads in two rows, so their region is mostly empty.
* Each macro's read register lies in the four rows under its read pins, at most 0.82 mm from the farthest
  pin. The hop from the pins is the tightest segment of the chip (see Segment timing) and closes only
  with each bit near its own pin.
* The record write station lies between ``set_cdc`` and ``rec_capture``, 36 to 160 um west of the middle
  of the strip (x 2,170), which lies half-way between the outer write pins of the two records. It grew to
  the east, and ``set_cdc`` gave up as much of its west edge, so that the record write bus keeps its bound.
* Read station 1 grew to the west and read station 0 gave up as much of its east edge, so that the
  record read bus keeps its bound too.
* The RTL has a request station (address, enable and write) in each history pair. Their inputs are the
  same, and synthesis merges those of ``g_pair[0]`` into those of ``g_pair[1]``, so one request station
  drives all four macros. ``history_request``, in the band over the channel column, takes the request
  registers of either pair and holds both at 43% should a later synthesis keep them, so the request path
  has one station and one region either way. Each macro's station region also takes the macro's 211 tie
  cells, which belong next to its pins, and the station's synthesis-named gates (its read-hold
  multiplexers among them), 11,840 to 12,440 um2 at global routing.
* Above the lane array the band under the history macros holds the only rows, and it also takes the
  buffers of the nets that cross the array and the clock buffers at the lanes' and macros' pins. The two
  stations over the lanes therefore leave the band's two lower rows free and share its width up to
  ``history_request``, so they hold 53% to 54% of their rows. The stations over the iq_path side take all
  nine rows, with ``iq_path`` one row lower.
* ``rec_readout`` stays clear of the readout clock's root cells, which the flow fixes in front of the
  ``rd_clk`` pad, and ``register_hub`` stays clear of the ring clock's root at the west edge.
* ``trip_out`` grows south from its pads, ``register_hub`` north away from the ring clock's root, and
  register stations 0 and 2 evenly in rows about the middle of the lanes' register pins.
* The readout port registers stand in the pad row in front of their pads, as the capture registers do,
  and leave the row above free. In trial 2 they were members of ``rec_readout``, 0.61 mm of wire from
  their pads against 0.06 mm in run 020.
* ``time_base`` and ``iq_loops`` lie west of ``register_east``, and ``iq_path`` reaches past it to the east
  above its rows. The ``iq_path`` region holds
  ``dir_torque`` (``u_iq_path.u_torque``) with the other units, apart from the history stations and the
  decimator and loop unit.
  ``dir_torque`` takes DIR_PICKUP and the supervision settings from the register block of ``iq_path``
  (``u_iq_path.u_registers``), which is served by register station 2.
* The clock and reset cells are not fenced. The buffers that repair and the clock tree add join a fence
  only where they land inside it on one of its nets.

Long buses
----------

Every bus and every net between units that runs over 1 mm in this floorplan is listed with its stations,
apart from the nets named at the end of this section. The plan is frozen with the floorplan and its
placement regions at commit ec8bf7b, and each bus is to be kept in the routed chip without timing
exceptions. This is the
second bus plan. The routed top of run 010 missed the first, frozen at commit 49fba3b, on every row, and the
first plan is kept below with the measurements that led to this revision.

Cycles count the clock edges from the register that launches a bus to the register or macro that takes
it, stations included.

.. list-table::
   :header-rows: 1

   * - bus
     - width
     - from, to
     - length
     - stations
     - layers
     - cycles
   * - sample port
     - 16 + 2
     - sample pads (``p2c``) to the capture registers
     - up to 1.52 mm
     - none
     - Metal3 to Metal5
     - 1 smp_clk, after the board's 18 ns
   * - readout port
     - 16 + 1
     - ``rec_readout`` output registers to the readout pads (``c2p``)
     - up to 1.26 mm
     - none
     - Metal3 to Metal5
     - 1 rd_clk, ahead of the board's 8 ns
   * - sample word
     - 16 + 2
     - capture registers at the sample pads to set assembly at the channel bottom
     - up to 1.34 mm
     - none
     - Metal3 to Metal5
     - 1 smp_clk
   * - set to lanes
     - 96 + 1
     - ``set_cdc`` up the channel to the lanes' east pins
     - up to 3.54 mm
     - channel top, lane array
     - Metal3 to Metal5
     - 3, on the trip path
   * - set to iq_path and trip_out
     - 96 + 3
     - ``set_cdc`` through the channel-top station to ``iq_path`` and ``trip_out``
     - up to 4.42 mm
     - one at the channel top
     - Metal3 to Metal5
     - 2, on the trip path
   * - record write
     - 96 + 3
     - ``set_cdc`` to the write pins of the four record macros
     - up to 2.74 mm
     - one at the middle of the strip
     - Metal3 to Metal5
     - 2, off the trip path
   * - record fields
     - 20 + 6 + 2
     - ``rec_capture`` (index, arrivals, PPS lost, sample loss) to the write pins of macros 1 and 3
     - up to 2.00 mm
     - none
     - Metal3 to Metal5
     - 1, off the trip path
   * - record controls
     - 2 x (11 + 2)
     - ``rec_capture`` to the address and enable pins of the four record macros
     - up to 1.93 mm
     - none
     - Metal3 to Metal5
     - 1, off the trip path
   * - record read
     - 256 + 1 into read station 0, 128 + 1 after it
     - record read registers to ``rec_readout``
     - up to 3.79 mm
     - beside the record capture, beside the readout
     - Metal3 to Metal5
     - 3, off the trip path
   * - history
     - 4 x (60 + 60) + 11
     - ``iq_path`` to the four history macros and back
     - up to 5.46 mm
     - one per macro on the data and one for the requests of all four
     - Metal3 to Metal5
     - 2 each way, inside the read-ahead and write-after, off the trip path
   * - lane reports
     - 6 + 6
     - lane array to ``trip_out`` and ``rec_capture``
     - up to 3.41 mm
     - one at the lane array
     - Metal3 to Metal5
     - 2, on the trip path
   * - time
     - 30
     - ``time_base`` to the lanes' east pins
     - up to 2.44 mm
     - one at the lane array
     - Metal3 to Metal5
     - 2, counted in the stamp
   * - set strobe to the time base
     - 1
     - ``set_cdc`` at the channel bottom to ``time_base`` at the north middle
     - up to 2.75 mm
     - none
     - Metal3 to Metal5
     - 1, the time of a set is the count during its cycle 1
   * - register bus
     - 26 out, 17 back
     - ``reg_hub`` at the west end to ``iq_path`` and back
     - up to 5.98 mm
     - west end, channel column, east side
     - Metal3 to Metal5
     - 4 each way, off the trip path
   * - register taps at the lanes
     - 6 x 21 out, 6 x 17 back
     - station 0 to the lanes' register pins and back
     - up to 1.61 mm
     - none
     - Metal3 to Metal5
     - 1 each way, off the trip path
   * - register taps by the channel
     - 26 out, 3 x 17 back
     - station 1 to ``set_cdc``, ``time_base`` and ``rec_capture`` and back
     - up to 1.55 mm
     - none
     - Metal3 to Metal5
     - 1 each way, off the trip path
   * - time restart and PPS lost
     - 1 + 1
     - ``time_base`` to ``rec_capture``
     - up to 2.48 mm
     - none
     - Metal3 to Metal5
     - 1, off the trip path
   * - traveling-wave mask state
     - 1
     - ``set_cdc`` to ``reg_hub``
     - up to 2.74 mm
     - none
     - Metal3 to Metal5
     - 1, read on the ring
   * - loop mask state
     - 1
     - ``iq_path`` to ``reg_hub``
     - up to 4.46 mm
     - none
     - Metal3 to Metal5
     - 1, read on the ring
   * - record read request
     - 1 + 11 + 1 out, 1 + 11 back
     - ``rec_readout`` to ``rec_capture`` (request, address, done) and back (start, first address)
     - up to 1.47 mm
     - none
     - Metal3 to Metal5
     - 1 each way, off the trip path
   * - loop decisions
     - 1 + 6 + 1
     - ``dir_torque`` to ``trip_out``
     - up to 3.19 mm
     - none
     - Metal3 to Metal5
     - 1, on the trip path
   * - group exchange
     - 6 x 21
     - each lane's filter output to the lanes of its group
     - up to 1.21 mm
     - none
     - Metal3 to Metal5
     - 1, on the trip path
   * - inside iq_path
     - 2 x 20 + 2 x 20, 2 x 21 + 20 + 2
     - ``iq_loops`` and ``iq_history`` to ``iq_distance``, ``iq_distance`` to ``dir_torque``
     - up to 1.36 mm
     - none
     - Metal2 to Metal5
     - 1, the deltas on the trip path

The global router has one layer range for signal nets and one for clock nets, and none for a single net.
At every global route call (the flow's, each hold-fix round's and the ECO's) ``flow/minke/long_nets.tcl``
types every signal net whose pins span more than 150 um (half-perimeter of their box) as a clock net for
that call, and the clock range is Metal3 to Metal5 (``set_routing_layers -clock Metal3-Metal5``). These
nets get guides on Metal3 to Metal5 plus pin access, and detailed routing follows the guides. Since the
nets are typed again at each call, a net that repair splits at a repeater is judged by its own span. Other
signals keep Metal2 to Metal5, so Metal2 stays for pin access and the rows' local wiring. The row inside
``iq_path`` is planned on Metal2 to Metal5, because its fence lets some of its nets stay under 50 um. Run
013, routed without regions and with the span set to 150 um, had 0 to 17% of each bus's wire off Metal3 to
Metal5. A span of 50 um would keep the short hops between neighbouring stations off Metal2 too, but global
routing overflowed with it (16,653 against 6,291 without the typing, on the fenced placement of run 013),
so the release run keeps 150 um.

The typing alone did not keep the long nets off Metal2 (run 014: 90 mm of long Metal2 guide runs on 238
nets, up to 2.4 mm on one time bit). Two router behaviours account for it. The global router gives the
clock range to no net that touches a pad cell, so every net from a pad kept Metal2. And once its extra
iterations remove overflow, it moves runs in the channels beside the lanes onto Metal2 whatever the net's
range. Repairs inside the stage also route the nets that they change without the typing. With
``BUS_LAYERS=1`` the route stage therefore keeps the long nets typed from its first global route to the
end of its antenna repair, takes Metal2 out of the lane array and 80 um to each side of it, and buffers
every signal pad on its core side (58 buffers). Run 017 measured this on the release build's clock tree:
long Metal2 guide runs fell to about 2 mm, global routing had no overflow, and the bus-plan check found 12
of 23 rows missing against 15. Most runs left after it came from the antenna repair after detailed
routing, which routed its nets again without the typing, so run 018 gives that repair and the hold-fix
rounds the same typing and capacities and also takes Metal2 out across the records row: 11 of 23 rows
missing. Neither run had an ECO or a sign-off. The switch is on by default from commit 4cacdc5. Run 019
built the chip with it through the ECO and a full sign-off, which passed every check but the record (the
wire length 2.3% over the recorded figure): 11 of 23 rows missing after the flow and 12 after the ECO.

Most of the rows that still missed did so on one net with more than 50 um off Metal3 to Metal5. Four of
the worst, read in run 019's layout, spanned 99 to 134 um, under the typing span. With ``BUS_LAYERS=1`` the flow now types every
net from a span of 50 um. On the placement without fences, global routing had no overflow with 9,764 typed
nets (run 020, from run 019's clock tree), 9 of 23 rows missed and no row had more than 2% of its wire off
its layers. That layout has had no ECO and no sign-off.

The detailed router has no layer range for one net, so a typed net can still leave its guides for Metal2,
and the route stage's antenna repair routes some nets again after the guides are written. After the ECO
rounds, a stage of its own (``flow/minke/bus_layers_eco.tcl``) therefore takes every typed net that runs
over 50 um on Metal1 or Metal2 away from its pins, raises its Metal1 and Metal2 guides to Metal3 or
Metal4, blocks Metal2 for one gcell to each side of its old runs for one detailed route, and routes it
again. On the top of run 024 after its ECO it took 9 nets, the router left no violation, setup and hold
did not move, and the bus plan's misses fell from 8 rows to 5, all on length. Releases 1.2 (run 026)
and 1.3 (run 029), built with the stage, miss the same 5 rows, and no net of a bus runs over 50 um off
its layers.

Lengths
~~~~~~~

A bus's length is the sum of its hops, from the launching registers through the stations to the far end,
pin to pin and Manhattan, the way the check measures it. Each hop is taken at the largest distance between
any point of its start and any point of its end, where a start or end is a region's rectangle (see
Placement regions) or the placed pins of a macro, lane or pad below. The ends in ``iq_path`` were taken
over the whole iq_path side with the channel column and both bands (x 2,085 to 4,000, y 1,247 to 2,196),
which holds the ``iq_path`` region, so those rows are upper bounds and the loosest of the table (history,
register bus, loop mask state and loop decisions). The row inside ``iq_path`` is the region's
half-perimeter, 739 + 616 um. A history station to its macro is taken to the far edge of the macro's
outline, since the table gives the pins of a pair. Where a bus runs both ways or splits, its longest way
counts, and the sum is rounded up to 10 um. With every fenced instance inside its region, no routed bus
can be longer than its row. Eight rows no longer follow from the rectangles of trial 4 alone (Placement
regions, Trial builds), and their lengths rest on measurement.

.. list-table::
   :header-rows: 1

   * - pins (floorplan database)
     - x (um)
     - y (um)
   * - sample pads, ``p2c``
     - 525 to 1,965
     - 314
   * - readout pads, ``c2p``
     - 2,375 to 3,815
     - 317
   * - record macros, write data
     - 439 to 3,901
     - 580
   * - record macros, address, enable and write enables
     - 812 to 3,528
     - 580
   * - history pair 0, write and read data
     - 344 to 1,946
     - 2,239
   * - history pair 1, write and read data
     - 2,394 to 3,997
     - 2,239
   * - history macros, address, enable and write enables
     - 717 to 3,624
     - 2,239
   * - lanes, ``smp_data`` and ``set_valid`` (east edges)
     - 1,164, 1,604, 2,044
     - 1,548 to 1,898
   * - lanes, ``time_ns`` (east edges)
     - 1,164, 1,604, 2,044
     - 1,356 to 1,542 and 1,904 to 2,090
   * - lanes, ``arr_valid`` and ``arr_forward``
     - 1,049 to 1,953
     - 1,324 (lower row) and 2,122 (upper row)
   * - lanes, register pins
     - 822 to 1,870
     - 1,324 (lower row) and 2,122 (upper row)
   * - lanes, group exchange (west edges)
     - 805, 1,245, 1,685
     - 1,779 to 2,106 (upper row), 1,340 to 1,667 (lower row)

The group exchange is taken over the listed ranges, from lane 2's west edge to lane 0's, 880 + 327 um.

Segment timing
~~~~~~~~~~~~~~

Each segment between two stations closes in one period at the slow corner (1.08 V, 125 C) with the
specification's setup uncertainty of 0.35 ns and the 5% derate of sign-off on the data path:

.. math::

   1.05\,(t_{clock\ to\ output} + t_{wire} + t_{logic} + t_{setup}) \le 11.111 - 0.35 = 10.761\ ns

The setup time is derated with the rest, which errs on the safe side. Clock skew is not in the sum. The
sign-off timing of the propagated clock tree holds it. The sample word on smp_clk has 39.65 ns. The two
port rows are timed by sign-off against the board's budgets in the constraints, with at most 1.02 and
0.84 ns of wire. The terms come from the kit and the lane's timing view:

* Wire, 0.67 ns per mm. A chain of sg13g2_buf_4 every 0.5 mm on Metal3 (1.543 ohm and 0.183 fF per um in
  the platform's ``setRC.tcl``, the most resistive of the three bus layers) between two sg13g2_sdfrbpq_1,
  timed by OpenSTA with the slow Liberty and the wire as distributed RC, grows by 0.67 ns per mm between
  1 and 3 mm. With sg13g2_buf_8 the same chain grows by 0.44 ns per mm, and on Metal4 with sg13g2_buf_4 by
  0.61 ns per mm.
* Registers, from the same chain: clock to output 0.31 ns, setup 0.38 ns.
* Macros: a 512x64 read takes 6.73 ns and a 2048x64 read 9.29 ns, both from the slow Liberty at a small
  load. The macro drives the hop's wire itself, so the wire of a read hop is added at 0.67 ns per mm. The
  data and address setups are negative and count as 0, and the enables need up to 0.97 ns.
* Lanes (slow view at 10 fF): outputs at most 1.76 ns after the clock (``arr_valid``), input setup 1.13 ns
  at ``set_valid`` and at most 0.03 ns at every other bus pin.
* Logic, 0.35 ns a gate level (sg13g2_mux2_1 at 10 fF), counted for each segment.

.. list-table::
   :header-rows: 1

   * - bus
     - segment
     - length (mm)
     - delay (ns)
     - margin (ns)
   * - sample word
     - capture registers to set assembly
     - 1.34
     - 1.59
     - 37.99
   * - set to lanes
     - set_cdc to the channel-top station
     - 1.51
     - 1.70
     - 8.97
   * -
     - channel top to the lane-array station
     - 0.72
     - 1.17
     - 9.53
   * -
     - lane-array station to the lane pins
     - 1.30
     - 2.31
     - 8.34
   * - set to iq_path and trip_out
     - set_cdc to the channel-top station
     - 1.51
     - 1.70
     - 8.97
   * -
     - channel top to iq_path and trip_out
     - 2.90
     - 6.13
     - 4.32
   * - record write
     - set_cdc to the write station
     - 0.61
     - 1.10
     - 9.60
   * -
     - write station to the record macros
     - 2.12
     - 1.73
     - 8.94
   * - record fields
     - rec_capture to macros 1 and 3
     - 1.99
     - 1.65
     - 9.03
   * - record controls
     - rec_capture to the four macros
     - 1.92
     - 2.92
     - 7.70
   * - record read
     - read pins to the read registers
     - 0.82
     - 10.22
     - 0.03
   * -
     - read registers to read station 0
     - 2.40
     - 2.65
     - 7.98
   * -
     - read station 0 to read station 1
     - 0.46
     - 1.00
     - 9.71
   * -
     - read station 1 to rec_readout
     - 0.91
     - 1.65
     - 9.03
   * - history
     - quantities to a macro's station
     - 4.61
     - 4.13
     - 6.42
   * -
     - a macro's station to its macro
     - 0.85
     - 0.89
     - 9.83
   * -
     - a macro to its station
     - 0.85
     - 7.68
     - 2.70
   * -
     - a macro's station to iq_path
     - 4.61
     - 5.18
     - 5.32
   * -
     - iq_history to the request station
     - 2.96
     - 2.67
     - 7.96
   * -
     - request station to the four macros
     - 1.69
     - 2.76
     - 7.86
   * - lane reports
     - lane pins to the report station
     - 1.65
     - 3.24
     - 7.36
   * -
     - report station to trip_out and rec_capture
     - 1.76
     - 2.57
     - 8.07
   * - time
     - time_base to the time station
     - 0.92
     - 1.30
     - 9.40
   * -
     - time station to the lane pins
     - 1.51
     - 1.35
     - 9.34
   * - set strobe to the time base
     - set_cdc to time_base
     - 2.74
     - 3.23
     - 7.37
   * - register bus
     - hub to station 0
     - 0.79
     - 1.22
     - 9.48
   * -
     - station 0 to station 1
     - 2.04
     - 2.06
     - 8.60
   * -
     - station 1 to station 2
     - 1.56
     - 1.73
     - 8.94
   * -
     - station 2 to iq_path
     - 1.59
     - 2.80
     - 7.82
   * -
     - iq_path to station 2
     - 1.59
     - 1.75
     - 8.92
   * -
     - station 2 to station 1
     - 1.56
     - 2.43
     - 8.21
   * -
     - station 1 to station 0
     - 2.04
     - 3.11
     - 7.50
   * -
     - station 0 to the hub
     - 0.79
     - 2.27
     - 8.38
   * - register taps at the lanes
     - station 0 to the lane pins
     - 1.61
     - 2.47
     - 8.17
   * -
     - lane pins to station 0
     - 1.60
     - 4.26
     - 6.29
   * - register taps by the channel
     - station 1 to the three units
     - 1.55
     - 2.78
     - 7.85
   * -
     - the three units to station 1
     - 1.55
     - 2.43
     - 8.21
   * - time restart and PPS lost
     - time_base to rec_capture
     - 2.47
     - 3.05
     - 7.56
   * - traveling-wave mask state
     - set_cdc to reg_hub
     - 2.74
     - 5.32
     - 5.17
   * - loop mask state
     - iq_path to reg_hub
     - 4.46
     - 6.48
     - 3.96
   * - record read request
     - rec_readout to rec_capture
     - 1.46
     - 2.72
     - 7.90
   * -
     - rec_capture to rec_readout
     - 1.46
     - 2.37
     - 8.27
   * - loop decisions
     - dir_torque to trip_out
     - 3.18
     - 3.17
     - 7.43
   * - group exchange
     - lane to lane in a group
     - 1.21
     - 2.60
     - 8.03

The tightest segment is a record macro's read into its read register, 0.03 ns at the region's far corner.
The read rows do not bound each bit to its own pins, so this hop stands only with each bit placed near its
pin, where 0.15 mm leaves 0.50 ns, and the release run's sign-off decides it. The next is a history
macro's read into its station, 2.70 ns. The channel-top segment into ``iq_path`` ends in the decimator's
22-bit accumulation of 16-bit samples over 50 sets, counted as ten gate levels (3.50 ns), because the kit
has no full-adder cell. The history write and read segments are listed for the farthest macro.

Checking the routed chip
~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/bus_plan`` walks each row on the routed top from its launching registers through its stations to
its far end and measures it pin to pin. A row fails when it is longer than planned, when it passes another
number of stations, or when too much of its wire lies off its planned layers. Wire on Metal1 or Metal2 that
lies within 10 um of a pin of its own net (inside the pin's box grown by 10 um on every side) is pin access.
The check reports it apart and does not count it as off the plan, because a cell pin in the rows reaches
Metal3 only through a short Metal2 piece. The rest of the wire off the planned layers must stay at or under
2% of the bus's routed wire, and at or under 50 um on any one net of the bus, so that a single net cannot
hide a long run on Metal2 in a wide bus. 50 um is the span under which the flow leaves a net on Metal2 to
Metal5 with ``BUS_LAYERS=1`` from commit 9b6de6f. Release 1.0 and run 019 typed nets from 150 um. The check reports the worst net of each bus and reads the figures from this table:

.. list-table::
   :header-rows: 1

   * - rule
     - figure
   * - pin access on Metal1 and Metal2
     - within 10 um of a pin of the net
   * - off the planned layers, beyond pin access
     - at most 2% of the bus's wire
   * - off the planned layers on one net, beyond pin access
     - at most 50 um of the net's wire
   * - setup slack of each segment
     - at least 0 ns at the slow corner in the functional mode

Each segment of a row (launching registers to the first station, station to station, last station to the
far end, each way where a bus runs both ways) is timed for setup on sign-off's slow parasitics with the
functional constraints, and a segment without a timed path fails its row.

It also reads both modes' constraints and fails on any false path, maximum or minimum delay or multicycle
path that names a register, pin or net of a bus, or that names one clock alone at both ends, which covers
every bus of that clock. Clock groups, and exceptions between two different clocks (the crossings of
smp_clk and ring_clk with clk), name no bus object. The check lists them and does not count them.

These nets over 1 mm are not listed, for the reasons given:

* Clock and reset nets are built by the clock tree and the reset buffering.
* ``test_mode``, ``scan_en`` and the scan chains between the east pads and the lanes are static in
  functional operation or run only in shift at 25 MHz, and the chains are stitched after placement.
* Nets inside one unit of ``iq_path`` stay within its region, at most 1.36 mm, and are timed by sign-off
  with the unit's logic.

First plan
~~~~~~~~~~

The first plan was frozen with the first floorplan at commit 49fba3b. Its lengths were estimates, not
distances in that floorplan, and it asked for a station in each half of the strip on the record write bus.

.. list-table::
   :header-rows: 1

   * - bus
     - width
     - from, to
     - length
     - stations
     - layers
     - cycles
   * - sample word
     - 16 + 2
     - capture registers at the pads to set assembly
     - up to 1.8 mm
     - none
     - Metal2 to Metal4
     - 1 smp_clk
   * - set to lanes
     - 96 + 4
     - ``set_cdc`` up the channel to the lane array and ``iq_path``
     - up to 1.6 mm
     - channel top, lane array
     - Metal3 to Metal5
     - 2
   * - record write
     - 128 + 12
     - ``set_cdc`` to the four record macros
     - up to 1.7 mm
     - one in each half of the strip
     - Metal2 to Metal4
     - 1 or 2, off the trip path
   * - record read
     - 128
     - record pipeline register to ``rec_readout``
     - up to 2.0 mm
     - one in each half of the strip
     - Metal2 to Metal4
     - 2, off the trip path
   * - history
     - 4 x (64 + 64 + 12)
     - ``iq_history`` to the four history macros
     - up to 1.8 mm
     - one per macro pair
     - Metal3 to Metal5
     - inside the read-ahead and write-after, off the trip path
   * - lane reports
     - 6 x (pickup, arrival)
     - lane array to ``trip_out`` and ``rec_capture``
     - up to 1.5 mm
     - one at the lane array
     - Metal3 to Metal5
     - 1, on the trip path
   * - time
     - 30
     - ``time_base`` to the lane array
     - up to 1.2 mm
     - one
     - Metal3 to Metal5
     - 1, counted in the stamp
   * - set strobe to the time base
     - 1
     - ``set_cdc`` at the channel bottom to ``time_base`` at the north middle
     - up to 2.0 mm
     - none
     - Metal3 to Metal5
     - 1, the time of a set is the count during its cycle 1
   * - register bus
     - 8 + 16 + 2 out, 16 + 1 back
     - ``reg_hub`` at the west end to every unit
     - up to 3.3 mm
     - about one per millimetre
     - Metal3 to Metal5
     - 2 to 3 each way, off the trip path

The register bus carries two control bits (valid and write), not the three of the first plan, because a
unit answers with a one-cycle acknowledge and needs no other control.

The routed chip against the plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed top of run 010 does not keep the first plan. The bus-plan check (``scripts/bus_plan``) on run 010
measures each bus from its first register through its stations to its far end, pin to pin, and the share
of its routed wire off the planned layers:

.. list-table::
   :header-rows: 1

   * - bus
     - length (plan)
     - stations (plan)
     - off the planned layers
   * - sample word
     - 1.75 mm (1.8)
     - 0 (none)
     - 15.4%
   * - set to lanes
     - 2.66 mm (1.6)
     - 2 (2)
     - 12.9%
   * - record write
     - 2.85 mm (1.7)
     - 1 (2)
     - 41.7%
   * - record read
     - 2.06 mm (2.0)
     - 2 (2)
     - 40.4%
   * - history
     - 2.05 mm (1.8)
     - 1 (1 per pair)
     - 17.3%
   * - lane reports
     - 2.38 mm (1.5)
     - 1 (1)
     - 8.0%
   * - time
     - 1.49 mm (1.2)
     - 1 (1)
     - 21.5%
   * - set strobe to the time base
     - 0.36 mm (2.0)
     - 0 (none)
     - 46.9%
   * - register bus, out and back
     - 2.59 and 2.56 mm (3.3)
     - 3 and 3 (about one per mm)
     - 12.8% and 7.5%

The causes, as read from run 010's database:

* Placement does not follow the bands. Nothing binds a unit or a station to its place in the floorplan, and
  global placement pulls the sample side and the set hand-over towards the logic that reads them:
  ``smp_rx`` sits at about (2,217, 1,341) um and ``set_cdc`` at (2,276, 1,464) um in the logic band, not in
  the strip under the sample pads, and the set-top station beside ``set_cdc`` rather than at the channel
  top. The sample word therefore runs 1 mm north from its pads, and the set reaches the lanes over 2.66 mm.
* Even placed as planned, the set bus could not keep 1.6 mm. Lane 0's set pins on its east edge at x 1,164
  lie at least 780 + 1,023 um, 1.80 mm, from the nearest corner of ``set_cdc`` at (1,944, 525).
* The flow routes every signal on Metal2 to Metal5, and the global router picks the layer by congestion.
  OpenROAD sets routing layers for the whole design, not for a net, so no bus keeps to a planned layer
  range.
* The record write bus has one station, in the mouth of the record channel at (2,218, 562) um, where the
  plan asks one in each half of the strip. The RTL was written with one.

Every bus meets functional setup and hold at every corner in the sign-off of run 010 without a multicycle
exception (none stands in either mode's constraints), so none of these misses costs a cycle and the trip
latency stays 16. The plan above answers each cause. The strip units, the stations and the far ends of the
long nets are fenced into regions, every length is derived from the floorplan, the record write bus is
planned with the one station that the RTL has, and the flow types the long nets so that global routing
gives them Metal3 to Metal5. The fences could not yet be applied (see Placement regions), so the release
run measures the second plan on a placement without them.

The release run (run 016) routed without the fences and with the long nets typed above 150 um. The check
on its final database, with every segment timed for setup on sign-off's slow parasitics, reads, path by
path (a row with two or three paths is listed once for each):

.. list-table::
   :header-rows: 1

   * - bus (path)
     - length, mm (plan)
     - stations
     - off the planned layers beyond pin access
     - worst net off the layers
     - worst segment setup, ns
     - verdict
   * - sample port (1)
     - 1.19 (1.52)
     - 0
     - 15.6%
     - 74 um
     - +15.296
     - fail (layers, net off plan)
   * - readout port (1)
     - 0.06 (1.26)
     - 0
     - 17.4%
     - 17 um
     - +1.900
     - fail (layers)
   * - sample word (1)
     - 1.75 (1.34)
     - 0
     - 4.6%
     - 749 um
     - +34.440
     - fail (length, layers, net off plan)
   * - set to lanes (1)
     - 2.66 (3.54)
     - 2
     - 5.9%
     - 979 um
     - +6.258
     - fail (layers, net off plan)
   * - set to iq_path and trip_out (1)
     - 1.33 (4.42)
     - 1
     - 5.1%
     - 979 um
     - +3.117
     - fail (layers, net off plan)
   * - record write (1)
     - 2.85 (2.74)
     - 1
     - 4.8%
     - 979 um
     - +6.491
     - fail (length, layers, net off plan)
   * - record fields (1)
     - 1.91 (2.00)
     - 0
     - 3.1%
     - 659 um
     - +6.436
     - fail (layers, net off plan)
   * - record controls (1)
     - 1.40 (1.93)
     - 0
     - 1.9%
     - 48 um
     - +5.669
     - pass
   * - record read (1)
     - 2.04 (3.79)
     - 2
     - 1.6%
     - 36 um
     - +6.942
     - pass
   * - history (1)
     - 2.05 (5.46)
     - 1
     - 5.2%
     - 234 um
     - +7.096
     - fail (layers, net off plan)
   * - history (2)
     - 1.02 (5.46)
     - 1
     - 13.0%
     - 54 um
     - +4.469
     - fail (layers, net off plan)
   * - history (3)
     - 3.07 (5.46)
     - 1
     - 2.0%
     - 96 um
     - +5.561
     - fail (net off plan)
   * - lane reports (1)
     - 2.38 (3.41)
     - 1
     - 3.0%
     - 226 um
     - +7.229
     - fail (layers, net off plan)
   * - time (1)
     - 1.49 (2.44)
     - 1
     - 10.0%
     - 1968 um
     - +7.867
     - fail (layers, net off plan)
   * - set strobe to the time base (1)
     - 0.36 (2.75)
     - 0
     - 1.4%
     - 17 um
     - +8.029
     - pass
   * - register bus (1)
     - 2.59 (5.98)
     - 3
     - 3.9%
     - 925 um
     - +5.746
     - fail (layers, net off plan)
   * - register bus (2)
     - 2.56 (5.98)
     - 3
     - 5.0%
     - 293 um
     - +6.299
     - fail (layers, net off plan)
   * - register taps at the lanes (1)
     - 1.89 (1.61)
     - 0
     - 5.0%
     - 925 um
     - +4.867
     - fail (length, layers, net off plan)
   * - register taps at the lanes (2)
     - 1.39 (1.61)
     - 0
     - 16.7%
     - 835 um
     - +5.553
     - fail (layers, net off plan)
   * - register taps by the channel (1)
     - 0.91 (1.55)
     - 0
     - 3.5%
     - 96 um
     - +5.563
     - fail (layers, net off plan)
   * - register taps by the channel (2)
     - 0.44 (1.55)
     - 0
     - 2.7%
     - 63 um
     - +8.660
     - fail (layers, net off plan)
   * - time restart and PPS lost (1)
     - 1.25 (2.48)
     - 0
     - 0.5%
     - 9 um
     - +8.851
     - pass
   * - traveling-wave mask state (1)
     - 1.60 (2.74)
     - 0
     - 0.0%
     - 0 um
     - +6.515
     - pass
   * - loop mask state (1)
     - 1.82 (4.46)
     - 0
     - 0.0%
     - 0 um
     - +5.744
     - pass
   * - record read request (1)
     - 1.39 (1.47)
     - 0
     - 4.3%
     - 739 um
     - +7.821
     - fail (layers, net off plan)
   * - record read request (2)
     - 1.00 (1.47)
     - 0
     - 4.1%
     - 194 um
     - +7.273
     - fail (layers, net off plan)
   * - loop decisions (1)
     - 0.15 (3.19)
     - 0
     - 1.6%
     - 5 um
     - +8.878
     - pass
   * - group exchange (1)
     - 1.13 (1.21)
     - 0
     - 5.6%
     - 824 um
     - +8.306
     - fail (layers, net off plan)
   * - inside iq_path (1)
     - 0.48 (1.36)
     - 0
     - 0.0%
     - 0 um
     - +3.370
     - pass
   * - inside iq_path (2)
     - 0.38 (1.36)
     - 0
     - 0.0%
     - 0 um
     - +2.168
     - pass

Fifteen of the 23 rows miss, the same rows as in run 014: three on length (sample word, record write,
register taps at the lanes), where nothing holds the strip units at their planned places, and the rest on
the layer rules. Every segment meets setup at slow in the functional mode, the worst by 1.900 ns on the
readout port, and sign-off's setup and hold checks pass on every path of every bus, so no miss costs a
cycle. No bus path has a timing exception. The bus plan stays open in ``signoff/pending``, after three
placements that missed it (run 010 without fences, and the two fenced placements of run 013) and the layer
work of runs 017 and 018, which brought the misses to 11 of 23 without a sign-off.

Power
-----

The core ring sits between the pad ring and the core, fed from the four VDD/VSS pad pairs. The grid uses
Metal5, TopMetal1 and TopMetal2, and Metal5 straps cross the Metal4 supply pins of every SRAM. Each lane has
its own rails and straps with supply pins that the top joins from above. The static IR-drop limit of 3%
per rail is shared as 2.5% for the top and 0.5% for a lane, because the two drops add.

The top's TopMetal2 straps come in VDD/VSS pairs at a pitch of 75.6 um, each strap 6 um wide and running
the core's width. The kit's recommended rule TM2.bR asks 5 um between TopMetal2 lines of which one is over
5 um wide, over a parallel run of over 50 um, so the two straps of a pair stand 5 um apart. Sign-off runs
the kit's deck with its recommended rules. The kit's TM2.bR does not mark two wide lines side by side
under KLayout's default shielding, so both levels' sign-off also checks the rule in transparent mode as
an own deck (flow/drc/tm2_wide_space.drc). The core ring's 5 um lines are not over 5 um wide, so its 2 um
spacing stands.

Size
----

The plan estimated 17,100 top cells and 2,800 per lane at 16 taps, and asked the first synthesis to set
``DS_TAPS`` within 10 to 20 to bring the chip nearest 31,000 cells. The first synthesis of the whole RTL
(the flow's Yosys script, ABC buffers removed, pads, SRAMs and ties aside) counted:

.. list-table::
   :header-rows: 1

   * - level
     - 10 taps
     - 16 taps
   * - ``minke`` logic (lanes as blocks)
     - 26,160
     - 26,160
   * - ``twlane``
     - 3,590
     - 4,380
   * - chip
     - 47,700
     - 52,400

Every window in the accepted range gives a chip well above 31,000, so ``DS_TAPS`` is 10, the value nearest
the estimate. The plan's size is corrected to about 26,000 top cells and 3,600 per lane, 47,700 in all. The
difference lies in the arithmetic. The kit has no full-adder cell, so each of the five multipliers of the
incremental-quantity path costs about 2,000 cells (``iq_loops`` 6,200, ``dir_torque`` 5,100,
``iq_distance`` 3,200), the time base with its 54-bit accumulator and divider takes 3,200, and the lane's
stamp unit with its divider about 1,200. Nothing was padded or cut. Both levels stay inside their locked
ceilings. Records of the count are in ``runs/``.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - period
     - 11.111 ns at slow 1.08 V 125 C, setup uncertainty 0.35 ns, hold 50 ps at slow and fast
   * - trip latency
     - 16 planned, 18 at most, constant
   * - cells
     - top 26,160 and lane 3,590 at 10 taps, 47,700 in all (first synthesis); locked ceilings 34,200 and
       5,600
   * - macro area
     - 4 x 0.150 + 4 x 0.492 = 2.567 mm2
   * - utilization
     - 52% of the core, lanes counted as macros
   * - IR drop
     - 2.5% top, 0.5% lane
   * - load
     - every driver under 90% of its Liberty limit on sign-off's parasitics after the ECO (the limit is
       300 fF for each unit of drive strength in this kit)

RTL freeze
----------

The RTL is frozen at commit 2a98de0. The last two changes before the freeze came from the routed top's
reports:

* Every bus station keeps its own register (commit 77e6fb1). Synthesis had merged the record write station
  into the set-top station, whose input is the same set, so the record write bus had no station of its
  own (bus-plan check on run 006).
* The way into each chain's first lane passes only in test mode (commit 2a98de0). The flow stitches the
  top's flops in front of the lanes, so the lanes' scan inputs differed between the synthesised and the
  final netlist (sign-off's equivalence check on run 008).

From the freeze on, a change to ``rtl/`` names in its commit the report, review finding or failing test
that calls for it, and CI holds the testbench's runs, their coverage and the mutants on every commit
(``make test``). One change has followed the freeze:

* Frame errors, length errors and dropped partial sets cross to the core on toggles of their own and are
  reported within a fixed bound of their word (commit f1125af). Before it they waited for the next
  complete set, and ``+test=bus_errors`` failed (commit 3e92c34).
