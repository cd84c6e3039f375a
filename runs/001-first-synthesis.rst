001: first synthesis and the window size
=========================================

The whole RTL was synthesized with the flow's Yosys script (``ABC_AREA``, ABC buffers removed,
hierarchy kept above 200 gates) to count cells before any placement.

::

    === design hierarchy ===          (minke, lanes as blocks)
        27808    5E+06 minke
         6198  7.7E+04   iq_loops
         5103 6.08E+04   dir_torque
         3236 3.54E+04   iq_distance
         3208 4.52E+04   time_base
         ...
         1010 7.33E+03   sg13g2_buf_1
            6 8.58E+05   twlane
    twlane:  3690 6.07E+04 cells      (10 taps, 101 buffers)

Buffers, ties, pads and macros aside, the top has 26,160 cells and the lane 3,590 at 10 taps (4,380 at
16). The chip comes to 47,700 cells at 10 taps and 52,400 at 16, against the specification's estimate of
31,000. No accepted window reaches the estimate, so ``DS_TAPS`` is 10, the nearest, and the plan's size
is corrected. The causes are arithmetic: the kit has no full-adder cell, the incremental-quantity path
has five multipliers of about 2,000 cells each, and the time base carries a 54-bit accumulator and a
40-bit divider. Nothing was padded or cut.

Before the flow, a quick Yosys run of each unit on its own (typical Liberty, no buffers) gave the same
picture: top 26,111 and lane 2,952 at 10 taps.
