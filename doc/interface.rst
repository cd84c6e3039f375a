Minke-TWR interface
===================

Minke-TWR is seen from outside through its sample bus, seven trip outputs, a PPS input, a readout port,
the register ring and the scan pins.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 90 MHz
   * - ``rst_n``
     - in
     - asynchronous
     - core, sample and readout reset, active low
   * - ``pps``
     - in
     - asynchronous
     - pulse per second, rising edge
   * - ``trip[6:0]``
     - out
     - clk
     - trips 0 to 5 for loops AG, BG, CG, AB, BC, CA, and trip 6 for the traveling wave
   * - ``smp_clk``
     - in
     -
     - forwarded sample clock, 25 MHz
   * - ``smp_data[15:0]``, ``smp_frame``, ``smp_valid``
     - in
     - smp_clk
     - sample words
   * - ``rd_clk``
     - out
     -
     - forwarded readout clock, core/2, high while ``rst_n`` is low
   * - ``rd_data[15:0]``, ``rd_valid``
     - out
     - rd_clk
     - readout beats
   * - ``rd_ready``
     - in
     - asynchronous
     - pause request from the host
   * - ``ring_clk``
     - in
     -
     - register ring clock, 10 MHz
   * - ``ring_rst_n``
     - in
     - asynchronous
     - ring reset, active low
   * - ``ring_in``, ``ring_out``
     - in, out
     - ring_clk
     - serial ring
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - clk
     - scan chains, used only in test mode
   * - ``scan_en``, ``test_mode``
     - in
     - static
     - scan shift enable and test mode, 0 in functional use

The board's timing, which the constraints hold the pads to:

.. list-table::
   :header-rows: 1

   * - interface
     - timing
   * - sample bus
     - inputs change 0 to 18 ns after the ``smp_clk`` rising edge, period 40 ns
   * - readout
     - data valid from 8 ns before to 1 ns after the ``rd_clk`` rising edge
   * - ring
     - ``ring_in`` changes up to 45 ns after the ``ring_clk`` rising edge, and ``ring_out`` must be valid
       45 ns before the next one
   * - trips
     - 12 ns from the ``clk`` rising edge to the pin
   * - every output
     - 10 pF load

Sample bus
----------

Every rising edge of ``smp_clk`` with ``smp_valid`` high transfers one word. A set is six words in the
order Va, Vb, Vc, Ia, Ib, Ic, each a 16-bit two's-complement sample, and ``smp_frame`` is high with the
first word only. Idle cycles may fall between the words of a set and between sets. Sets are sent every
1 us.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a word without ``smp_frame`` where a first word is expected
     - frame error and a break. The word is dropped, and so is every word until a framed one.
   * - a framed word before six words are complete (short set)
     - length error and a break. The partial set is dropped and the framed word starts a new set.
   * - a seventh word without ``smp_frame`` (long set)
     - frame error on the seventh word
   * - a set whose cycle 0 comes fewer than 80 core cycles after the previous loaded set's
     - overrun and a break, and the set is dropped
   * - no set within 135 core cycles of the previous loaded set
     - sample loss and a break, and the sample-loss bit of the next record word is set

The set toggle changes on the second ``smp_clk`` rising edge after the edge that samples the last word of
a set. Cycle 0 of the set is the second ``clk`` rising edge after that change, when the synchronizer
output takes it.

A frame error or a dropped partial set is reported whether or not a set follows. BREAKS, SETS_DROPPED and
GOOD_SETS show it within two ``smp_clk`` and four ``clk`` periods of the ``smp_clk`` edge that samples the
word, and the next loaded set restarts the count of good sets.

Trips
-----

Each trip is a register next to its pad, and trips change only at cycle 16 of a loaded set. Trip 6 is
loaded at every loaded set with the OR over the six lanes of a forward arrival in that set, so a
traveling-wave trip is one set long unless following sets also trip. Trips 0 to 5 are loaded at the set
that completes a decimated sample, with the loop's decision for that sample, and hold for the following
49 sets. The latency, from cycle 0 of the causing set to the clock edge that loads the trip register, is
16 cycles for every trip and never varies. After a core reset every trip is 0.

Start-up masks force trip 6 to 0 for sets with fewer than ``DS_TAPS`` + 1 good sets since a break, and
trips 0 to 5 to 0 for decimated samples 1 to 401 since a loop break (doc/plan.rst).

While no set is loaded, every trip keeps its value. After a break, trip 6 is 0 from the first set loaded
after it, which is masked. Trips 0 to 5 keep the decision made before the break until decimated sample 1
after it loads 0, at the 50th set from the break.

PPS and time base
-----------------

The time base counts nanoseconds since the last accepted PPS edge in a 30-bit integer and a 24-bit
fraction, adding an increment of 16 integer and 24 fraction bits in every core cycle. When the integer
part reaches 1,000,000,000 it is reduced by that amount (rollover). After a core reset the count is 0,
the increment is floor(2^24 · 10^9 / 90,000,000) = 186,413,511 and PPS-lost is 1.

``pps`` passes a two-stage synchronizer and an edge register. The interval between two seen edges is
counted in core cycles from the cycle in which the synchronizer shows one edge to the cycle in which it
shows the next (from the end of the core reset for the first edge). An edge whose interval lies within
PPS_TOL of PPS_CYCLES is accepted. In that cycle the count is set to 0, PPS-lost is cleared and the
sample index restarts, and the increment becomes floor(2^24 · 10^9 / interval) exactly 64 cycles later.
Other edges are rejected and only set TIME_STATUS[1]. Because the interval is measured between seen edges
and not from the count, a PPS that is out of phase with reset, or that returns with a new phase, locks at
its second edge. A single spurious edge makes that edge and the next one fail the test, and the edge
after them is accepted again. PPS-lost is set when more than PPS_CYCLES + PPS_TOL cycles pass without an
accepted edge. A write to PPS_CYCLES_HI sets the increment to floor(2^24 · 10^9 / PPS_CYCLES) 64 cycles
later and leaves the count alone. PPS_CYCLES may range from 2^16 to 2^28, and PPS_CYCLES - PPS_TOL must
be at least 2^14.

Readout port
------------

``rd_data`` and ``rd_valid`` change on the rising edge of the internal readout clock, and ``rd_clk`` is
that clock inverted, so the host samples on the rising edge of ``rd_clk``. Every rising edge of
``rd_clk`` with ``rd_valid`` high is one beat, taken by the host. A record is sent as 2,048 words from its
first address onward (wrapping at 2,048), eight beats a word, beat j carrying word bits 16j + 15 to 16j.

``rd_ready`` only asks the chip to pause. It is synchronized inside the chip, so after ``rd_ready`` falls
the chip may send up to 3 further beats. After it rises, ``rd_valid`` returns within 3 ``rd_clk`` periods,
and the beat is taken on the following rising edge of ``rd_clk``, at most 3.5 periods after the rise.
``rd_valid`` may also be low between any two beats while the chip fetches the next word. There is no
start or end marker. The host knows the length (16,384 beats) and reads REC_STATUS. A held record can
be read out any number of times until it is freed.

Register ring
-------------

``ring_in`` is sampled and ``ring_out`` launched on the rising edge of ``ring_clk``, and the idle line is
0. Every chip on the ring forwards each bit one ``ring_clk`` cycle later, except the fields it rewrites.
A frame is 50 bits in this order:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - written by
   * - 0
     - start, 1
     - host
   * - 1
     - 1 for a write, 0 for a read
     - host
   * - 2 to 7
     - hop count, least significant bit first
     - host, and every chip forwards it reduced by one, modulo 64
   * - 8 to 15
     - register address, most significant bit first
     - host
   * - 16 to 31
     - write data, most significant bit first
     - host
   * - 32 to 47
     - read data, most significant bit first
     - the addressed chip (reads)
   * - 48
     - ack, 1 when the access was performed whole
     - the addressed chip
   * - 49
     - ready, 1 when the chip's core is out of reset
     - the addressed chip

A chip is addressed when the hop count it receives is 0. Frames may follow each other with any number of
idle bits between them, none included.

A read is requested once the address is in and its data is needed for bit 32, and a write once its data
is in with its status needed for bit 48, so each has 16 ``ring_clk`` cycles. The longest access, a
time-out, is answered within about 40 core cycles (0.44 us), and the answer takes up to three
``ring_clk`` cycles to reach the ring side. A write either takes effect whole and reports ack = 1, or has
no effect and reports ack = 0. An access to an address that no unit owns times out inside the chip after
32 core cycles and reports ack = 0 with read data 0.

.. list-table::
   :header-rows: 1

   * - condition
     - outcome
   * - core reset asserted at the request (bit 15 of a read, bit 31 of a write), or ended fewer than 4
       ``ring_clk`` cycles before it
     - the frame is forwarded, ready = 0, ack = 0, no effect
   * - core reset asserted during an access
     - the access is lost with the rest of the core state, and ack = 0
   * - ring reset asserted during a frame
     - the frame is lost, an access already started in the core completes whole, and no access is made
       from a frame that the ring did not complete
   * - core reset seen between the request and bit 48
     - ready = 0, and ack tells whether the access was performed (ack = 1 with ready = 0 is a write that
       was made and then cleared by the reset). A core reset asserted after the ``ring_clk`` edge that
       samples bit 46 is not reported in that frame.
   * - a frame starting in the first ring cycle after the core reset ends
     - served normally
   * - a frame whose start bit is on the third ``ring_clk`` rising edge after ``ring_rst_n`` rises
     - served normally

Registers
---------

Every register is 16 bits. Unused bits read 0. RO registers ignore writes, which are acknowledged.
RW1C bits are cleared by writing 1. Addresses that are not listed are not acknowledged.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ID
     - RO
     - 0x4D4B
     - chip identity
   * - 0x01
     - VERSION
     - RO
     - 0x0100
     -
   * - 0x02
     - STARTUP
     - RO
     - 0x0003
     - [0] trip 6 masked (GOOD_SETS at most ``DS_TAPS``), [1] trips 0 to 5 masked (HIST_COUNT at most
       401)
   * - 0x04
     - SET_COUNT
     - RO
     - 0
     - sets loaded, wraps at 2^16
   * - 0x05
     - GOOD_SETS
     - RO
     - 0
     - sets loaded since the last break, saturating
   * - 0x06
     - BREAKS
     - RW1C
     - 0
     - sticky: [0] frame error, [1] length error, [2] overrun, [3] sample loss
   * - 0x07
     - SETS_DROPPED
     - RO
     - 0
     - overrun sets and dropped partial sets, saturating
   * - 0x08
     - REC_CTRL
     - WO
     -
     - [0] free record 0, [1] free record 1, [4] start readout, [5] record to read (reads 0)
   * - 0x09
     - REC_STATUS
     - RO
     - 0
     - [1:0] and [3:2] state of record 0 and 1 (0 free, 1 capture, 2 held), [4] and [5] free pending,
       [6] readout active, [7] record of the latest readout, [8] last start rejected
   * - 0x0A, 0x0C
     - REC0_FIRST, REC1_FIRST
     - RO
     - 0
     - address of the record's first (oldest) word
   * - 0x0B, 0x0D
     - REC0_VALID, REC1_VALID
     - RO
     - 0
     - valid pre-trigger words of the latest capture, trigger word included (0 to 256), kept when the
       record is freed
   * - 0x0E
     - LOST
     - RO
     - 0
     - sets with an arrival that found no free record, saturating
   * - 0x10
     - TIME_LO
     - RO
     -
     - count bits 15 to 0. A read latches bits 29 to 16 for TIME_HI.
   * - 0x11
     - TIME_HI
     - RO
     -
     - latched count bits 29 to 16
   * - 0x12
     - TIME_STATUS
     - RO
     - 0x0001
     - [0] PPS-lost, [1] last edge rejected
   * - 0x13, 0x14
     - PPS_CYCLES_LO, PPS_CYCLES_HI
     - RW
     - 90,000,000
     - expected core cycles between PPS edges
   * - 0x15
     - PPS_TOL
     - RW
     - 18,000
     - accepted deviation of the interval, in cycles
   * - 0x16, 0x17
     - INC_INT, INC_FRAC
     - RO
     - 11, 0x1C71
     - increment integer nanoseconds, fraction bits 23 to 8
   * - 0x20
     - LOOP_R
     - RW
     - 0
     - resistance coefficient. A write that changes it is a loop break.
   * - 0x21
     - LOOP_L
     - RW
     - 0
     - inductance coefficient (per sample interval). A write that changes it is a loop break.
   * - 0x22
     - LOOP_K0
     - RW
     - 0
     - residual compensation, 15 fraction bits. A write that changes it is a loop break.
   * - 0x23
     - DIST_KD
     - RW
     - 0
     - distance restraint factor, 15 fraction bits
   * - 0x24
     - DIST_MIN
     - RW
     - 0xFFFF
     - distance minimum operating quantity, in units of 16
   * - 0x25
     - SUP_DIST
     - RW
     - 0xFFFF
     - disturbance threshold on the delta replica current, in units of 16
   * - 0x26
     - SUP_OC
     - RW
     - 0xFFFF
     - overcurrent threshold on the replica current, in units of 16
   * - 0x27
     - DIR_PICKUP
     - RW
     - 0xFFFF
     - directional pickup on the torque integral, in units of 256
   * - 0x28
     - LOOP_STATUS
     - RO
     - 0
     - [5:0] loop trips of the latest decimated sample, [13:8] its forward decisions (0 while masked),
       [15] loops open for that sample
   * - 0x29
     - HIST_COUNT
     - RO
     - 0
     - decimated samples since the last loop break, saturating
   * - 0x40 + 4k
     - LANEk_THRESHOLD
     - RW
     - 0xFFFF
     - pickup threshold of lane k, in units of 64
   * - 0x41 + 4k
     - LANEk_STATUS
     - RO
     - 0
     - [0] stamp valid, [1] latest arrival forward, [2] pickup in the latest set, [15:8] arrival count,
       wrapping at 256
   * - 0x42 + 4k
     - LANEk_STAMP_LO
     - RO
     - 0
     - stamp bits 15 to 0
   * - 0x43 + 4k
     - LANEk_STAMP_HI
     - RO
     - 0
     - stamp bits 31 to 16 (signed nanoseconds). A read clears stamp valid.

Reset values of the thresholds keep every element from operating until the host sets it up.

A lane's stamp is a plain 32-bit sum of the set time and the interpolation offset, so it can be negative
or exceed 10^9 near a PPS edge, and the host reduces it. A stamp is stored in set p + 1, after the peak
set p, and a new arrival up to and including set p + 1 is counted but starts no new search. STAMP_LO and
STAMP_HI are separate reads, so a stamp stored between them mixes two stamps. The host reads STATUS
before and after (an arrival count that moved means a new stamp). A threshold write applies to a set if
it takes effect by that set's cycle 8. If a lowered threshold makes the interpolation denominator
negative, the offset is 0.

Resets
------

The chip has two reset pins. ``rst_n`` resets the core, sample and readout domains, which have no pin of
their own, and ``ring_rst_n`` resets the ring domain alone. Each domain has its own reset synchronizer,
so a reset is asserted at once and released on that domain's own clock.

.. list-table::
   :header-rows: 1

   * - domain
     - reset by
     - released at
   * - core (``clk``)
     - ``rst_n``
     - the second ``clk`` rising edge after ``rst_n`` rises
   * - readout (``rd_clk_div``)
     - ``rst_n``
     - the second rising edge of ``rd_clk_div``, whose divider starts with the core, three ``clk`` cycles
       after the core
   * - sample (``smp_clk``)
     - ``rst_n``
     - the second ``smp_clk`` rising edge after ``rst_n`` rises
   * - ring (``ring_clk``)
     - ``ring_rst_n``
     - the second ``ring_clk`` rising edge after ``ring_rst_n`` rises

While ``rst_n`` is low:

* Every trip is 0, ``rd_valid`` and ``rd_data`` are 0 and ``rd_clk`` stays high, because the readout
  divider is held.
* The ring keeps forwarding frames, and accesses to this chip have no effect (Register ring).

After ``rst_n`` rises, every register holds its reset value, both records are free with no words
counted, no readout is active, the time base counts from 0 with PPS-lost set, and both start-up
masks are closed. A ``pps`` level that is already high is not taken as an edge. The first sample word
taken is the one on the third ``smp_clk`` rising edge after ``rst_n`` rises. If the bus was in the
middle of a set, its remaining words arrive without ``smp_frame`` and are dropped as a frame error, so
BREAKS[0] can be set after a reset. A readout can only start through the ring, by which time the readout
domain has left reset.

While ``ring_rst_n`` is low, ``ring_out`` is 0, so frames for chips further along the ring are lost too.
Protection, records, readout and settings carry on. After release, ``ring_in`` must be 0 at the first two
``ring_clk`` rising edges, and a frame may start at the third.

No port takes a transfer while the logic behind it is in reset:

* The sample bus takes no word while the sample domain is in reset.
* The readout port sends no beat while the readout domain is in reset.
* Nothing is taken from ``ring_in`` while the ring domain is in reset. While the core is in reset, an
  access to this chip has no effect and reports ready = 0 and ack = 0.
* ``pps`` and ``rd_ready`` are not sampled while their domains are in reset.

Requests that meet
------------------

The host cannot place a ring access on a given core cycle, so where the outcome below depends on the cycle
the order is free, and both outcomes are correct.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a write to a lane threshold during a set
     - the order is free, and the lane uses the new value from the first set whose cycle 8 follows the
       write
   * - a write to DIST_KD, DIST_MIN, SUP_DIST, SUP_OC or DIR_PICKUP during a decimated sample
     - the order is free, since each loop reads the setting at its own stage (cycles 8 + l to 10 + l for
       loop l), so the loops of that sample may differ. The next sample uses the new value in every loop.
   * - a write that changes LOOP_R, LOOP_L or LOOP_K0
     - a loop break at the next set, after which the loops are masked for 401 decimated samples.
       STARTUP[1] shows the mask and HIST_COUNT reads 0 from the write on. A sample already in flight
       finishes with the coefficients that its own set took.
   * - a write of the same value to LOOP_R, LOOP_L or LOOP_K0
     - no break
   * - a write of 1 to a BREAKS bit in the cycle of a new break of that kind
     - the bit stays set
   * - a read of a lane's STAMP_HI in the cycle that the lane stores a new stamp
     - the read returns the old stamp's upper half, and stamp valid stays set for the new stamp
   * - a read of TIME_LO and TIME_HI with another access between them
     - TIME_HI holds the part latched by the latest TIME_LO read
   * - a PPS edge accepted in the cycle of a rollover
     - the count is 0
   * - a PPS_CYCLES_HI write and an accepted PPS edge less than 64 cycles apart
     - the later one sets the increment, 64 cycles after it. In the same cycle the edge sets it, and the
       write changes PPS_CYCLES and the window only.
   * - a free of a record that is free or capturing
     - no effect
   * - a free of a record during its readout
     - pending (REC_STATUS[4] or [5]) until the last beat has been sent, and then free. A free in the
       cycle that the readout ends frees the record at once.
   * - a free and an arrival decided in the same cycle
     - the order is free, and the arrival sees the records as they were before the free (with both held,
       it is counted in LOST)
   * - a free and a readout start of the same record in one REC_CTRL write
     - the free is applied first, so the start is rejected
   * - a readout start on a record that is capturing or free, or while a readout runs
     - rejected, and REC_STATUS[8] is set until the next accepted start
   * - an arrival while a record is capturing
     - part of that capture, so it starts nothing and is not counted in LOST
   * - an arrival with both records held
     - LOST + 1 for the set, and the trips are not affected
   * - an arrival with both records free
     - record 0 captures, and record 1 keeps its pre-trigger running
   * - an arrival while trip 6 is masked
     - neither captured nor counted in LOST
   * - ``rd_ready`` falling on the last beat of a record
     - the beat is sent if it is among the 3 that may follow the fall, and otherwise waits until
       ``rd_ready`` rises. The readout, and a pending free, end only once it has been sent.
   * - a register access while the core is in reset
     - ready = 0 and ack = 0, with no effect
