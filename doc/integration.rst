Integration notes
=================

Minke-TWR sits on the relay's front-end board in place of the previous part, in the same 80-ball
wire-bond BGA and with the same pin order on the south edge, so the sample and readout buses need no
board change. This note covers what the board and the relay firmware must do around the chip.

Board
-----

* ``clk`` is the 90 MHz core clock. ``smp_clk`` comes with the sample bus from the converter interface and
  ``ring_clk`` from the ring master. The three are unrelated and need no phase relation.
* ``pps`` comes from the station clock. A missing or noisy PPS does not disturb protection; it only leaves
  the time stamps free-running and marked PPS-lost.
* ``rd_ready`` may be driven from any clock. The host must accept up to 3 beats after lowering it.
* ``scan_en``, ``test_mode`` and ``scan_in`` are tied low on the board. The functional timing assumes
  ``scan_in`` low, since its paths are not timed in functional mode.
* Every output drives up to 10 pF. Trips are registered next to their pads and reach the pin within
  12 ns of the ``clk`` edge.

Start-up
--------

1. Hold ``rst_n`` and ``ring_rst_n`` low until ``clk``, ``smp_clk`` and ``ring_clk`` run.
2. Release both resets. The ring forwards frames at once. Accesses to this chip report ready = 1 once
   the core is out of reset.
3. Write the loop coefficients LOOP_R, LOOP_L and LOOP_K0 first, then the distance, supervision and
   pickup settings and the lane thresholds. Every threshold resets to its largest value, so nothing
   operates until it is set. A change of the loop coefficients restarts the loop mask, so write them
   before the other settings and not during service.
4. Start the sample bus. Trip 6 is enabled after ``DS_TAPS`` + 1 sets and trips 0 to 5 after 402
   decimated samples (20.1 ms). STARTUP shows both masks.

Records
-------

The firmware polls REC_STATUS. For a held record it reads RECn_FIRST and RECn_VALID, writes REC_CTRL to
start the readout, takes 16,384 beats, and then frees the record with another REC_CTRL write. The oldest
256 - RECn_VALID words of a record are not valid samples and must be discarded. A free written during
the readout takes effect after the last beat, so it may be written as soon as the readout starts. LOST
counts the arrivals that found both records held.

Each record word carries the sample index since the last PPS, the PPS-lost bit and the sample-loss bit,
so the two line ends can align their records without other data.

Ring
----

The chip adds one ``ring_clk`` cycle of delay to the ring. The ring master addresses it by its hop count,
which is its position on the ring counted from 0. A ring reset of this chip alone does not affect
protection. A core reset makes the chip answer with ready = 0 until it ends.
