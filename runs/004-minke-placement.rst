004 and 005: the top through placement and the clock tree
=========================================================

The first placement of the top (004) ended with a worst setup slack of -2.75 ns and -40.19 ns of TNS,
all of it on the readout port::

    REPORT cells 36730 (buffers 4156), cell area 562827 um2, macro area 3464158 um2, core 7649641 um2, utilization 52.6%
    worst slack max -2.75
    worst slack min -0.57
    tns max -40.19

Two causes were found in the paths. The test clock muxes at the roots of smp_clk, ring_clk and rd_clk_div
had drifted to the clk pad on the north edge, so the readout clock left the chip 2.5 mm from its data,
and before the tree the timer leaves out the forwarded clock's own inverter and pad, about 5 ns, which
only propagated clocks count. The fix placed each root (mux, divider and the forwarded-clock inverter) in
front of its own pad by script (``flow/minke/clock_roots.tcl``), and the readout paths are judged after
the tree.

Run 005 placed at 51.9% on the 4,340 x 2,772 um outline, with +0.52 ns on clk before the tree (the
2048x64 read into its register) and a global route of the placed design with no overflow::

    REPORT cells 31411 (buffers 3518), cell area 506541 um2, macro area 3464158 um2, core 7649641 um2, utilization 51.9%
    Metal2  13.23%   Metal3  17.77%   Metal4  6.69%   Metal5  6.35%   Total overflow 0

After the clock tree, timed one corner per session as sign-off does, the slow corner had setup
+0.21 ns, hold +0.26 ns and readout outputs +1.33 ns, and the fast corner setup +1.91 ns and hold
+0.03 ns.

Open after these runs:

* The tree builder put the SRAMs and lanes on a short macro branch, clocked about 2.4 ns before the
  registers (1.77 against 4.23 ns of latency).
* 2,229 hold buffers went in, some of them for misses that only the flow's multi-corner session sees.
* Hold in shift mode is not repaired by the flow.
* IR drop was not measured, because the SRAM views give about 300 W of macro power and the lane view
  none.

.. image:: pictures/minke_placed.png
