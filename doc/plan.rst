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
       set
   * - ``set_cdc``
     - clk
     - toggle synchronizer, qualified load of the 96-bit set, overrun, frame, sample-loss flags, good
       sets since the last break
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
is the time base's nanosecond count during cycle 1 of that set.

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
     - Ia, Ib, Ic plus K0 times the residual current (K0 unsigned, 15 fraction bits)
   * - AB, BC, CA
     - Va - Vb, Vb - Vc, Vc - Va
     - Ia - Ib, Ib - Ic, Ic - Ia

The replica current is (R·i + L·(i - i_prev)) shifted right by 15 bits, where i_prev is the loop current
of the previous decimated sample. Voltages and replica currents are saturated to 20 bits and written to
the history. The deltas against the same loop one power cycle (400 samples) earlier are dv and di. The
distance element picks up when |dv - di| exceeds DIST_KD times the old voltage magnitude (15 fraction
bits) plus 16 times DIST_MIN. The torque is -(dv·di) shifted right by 16 bits. Supervision requires
|di| above 16 times SUP_DIST and the replica current above 16 times SUP_OC.

The torque step adds the torque to the loop's integral, compares the sum with 256 times DIR_PICKUP and
applies supervision in one cycle. Without supervision the integral returns to zero. A loop trips when
its distance element picks up and its directional decision is forward.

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

Trips must not follow a reset or a break in the samples. A break is a core reset, a frame or length
error, an overrun, or no set within 135 core cycles of the previous one (which also raises sample loss).
An overrun is a set whose cycle 0 comes fewer than 80 cycles after the previous set's, and that set is
dropped. Nominal sets come every 90 cycles, plus or minus one for the asynchronous clocks.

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

The record word holds the six samples of the set in bits 95 to 0, the sample index since the last PPS
(or rollover) in bits 115 to 96, the six lane arrival flags in bits 121 to 116, PPS-lost in bit 122 and
sample loss in bit 123. Bits 127 to 124 are zero.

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

The crossings are the set toggle with its two set buffers (smp_clk to clk), the ring request and
acknowledge pair with their held address and data (ring_clk and clk), ``rd_ready`` into rd_clk_div, PPS,
and the resets. clk to rd_clk_div is synchronous and timed.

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
  above the other. The incremental-quantity path and ``dir_torque`` lie east of the channel, ``reg_hub``
  and ``ring_if`` at the west end, ``time_base`` and ``trip_out`` at the north middle.
* The history row along the north edge holds the four 512x64 macros in R0 (MY for mirrored partners),
  whose pins are on their bottom edge and face the band, as two pairs with a gap in the middle through
  which the clock, reset, PPS and trip pads reach the band.

Macros keep a 40 um halo and the channels carry soft placement blockages at their mouths.

Long buses
----------

Every bus over 1 mm is listed with its stations. The plan is frozen with the floorplan, and each bus is
kept in the routed chip without multicycle exceptions.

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

The plan stays as it was frozen with the floorplan, and the routed top does not keep it. The bus-plan check
(``scripts/bus_plan``) on run 010 measures each bus from its first register through its stations to its
far end, pin to pin, and the share of its routed wire off the planned layers:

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
* Even placed as planned, the set bus could not keep 1.6 mm: from the channel bottom to lane 0's pins the
  floorplan's own distances (the channel about 0.8 mm tall, the lane array 1.24 mm wide) add to at least
  2.4 mm.
* The flow routes every signal on Metal2 to Metal5, and the global router picks the layer by congestion.
  OpenROAD sets routing layers for the whole design, not for a net, so no bus keeps to a planned layer
  range.
* The record write bus has one station, in the strip at (2,218, 562) um, where the plan asks one in each
  half of the strip; the RTL was written with one.

Every bus meets functional setup and hold at every corner in the sign-off of run 010 without a multicycle
exception (none stands in either mode's constraints), so none of these misses costs a cycle and the trip
latency stays 16. Keeping
the plan would take placement regions for the strip units and the stations, a second record write
station in the RTL, and per-net layer ranges that the router does not offer; the miss stands in
``signoff/pending`` and the README.

Power
-----

The core ring sits between the pad ring and the core, fed from the four VDD/VSS pad pairs. The grid uses
Metal5, TopMetal1 and TopMetal2, and Metal5 straps cross the Metal4 supply pins of every SRAM. Each lane has
its own rails and straps with supply pins that the top joins from above. The static IR-drop limit of 3%
per rail is shared as 2.5% for the top and 0.5% for a lane, because the two drops add.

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
(``make test``).
