006: the top routed to GDS, and its first sign-off
==================================================

The top was rebuilt on commit f39ecfa (synthesis 86 s, floorplan 51 s, global placement 696 s, placement
158 s, clock tree 138 s) and routed. The route stage was run as separate flow steps, in this order, and is
not yet the Makefile's ``minke-route``:

1. global route with the slow corner alone (``do-5_1_grt``, ``CORNERS=slow``), with
   ``flow/minke/route.tcl`` before it and ``flow/minke/antenna.tcl`` after it;
2. ``flow/minke/hold_fix.tcl`` on ``5_1_grt.odb`` with the fast corner alone;
3. detailed route, fill cells, finish and GDS (``do-5_2_route do-5_3_fillcell do-5_route do-finish
   do-gds``).

The first global route was stopped after 1,100 s, because its antenna check stalled on ``scan_en``, one unbuffered
net to 4,067 flops, because the functional constraints hold it at 0 and no repair had buffered it.
``route.tcl`` now repairs that net with the constant lifted (726 buffers), sets the layer adjustments
(Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15) and puts a diode beside each lane pin. After the tree
the slow corner read -0.88 ns: the tree step's hold repair, run with both corners loaded, had padded the
clk to rd_clk_div paths into the readout word register with about 17 delay cells each. The global-route
repair therefore ran with the slow corner alone, and hold was fixed in a session with the fast corner
alone (fast hold -0.37 ns, TNS -8.21, to +0.05 ns).

::

    Metal2 19.9%  Metal3 19.7%  Metal4 10.2%  Metal5 7.7%   overflow 0
    detailed route: 11,091 -> 2,126 -> 1,879 -> 60 -> 0 violations (784 s), 35 diodes after, 0 again
    antennas: 266 at global route, fixed with 221 jumpers and 169 diodes; 23 after detailed route

Sign-off of the routed top (``--only`` function and logic without mutants, and timing and layout; DRC and
LVS were stopped unfinished after 33 minutes)::

    PASS  ir           drop/VDD 0.43867 % (at most 2.5), drop/VSS 0.4725 % (at most 2.5)
    PASS  power        58.54 mW on the run test=workload, mode func, corner typ_1p20V_25C
    PASS  antenna      0 nets break an antenna rule
    FAIL  routing      6 shorts
    FAIL  slack        setup_slack_func_slow 0.220, hold_slack_func_fast 0.030,
                       setup_slack_shift_slow -0.203, hold_slack_shift_slow -3.388
    FAIL  electrical   498 pins over slew; worst u_pad_test_mode/p2c 4.409 ns (at most 1.2)
    FAIL  clocks       clock slew 469.6 ps (at most 150) at u_rd_rst_sync.stage[0]/CLK
    FAIL  gatesim      test=framing: register 07 reads 0103, model expects 0117

Functional timing meets at every corner: setup +0.220 ns slow, +2.24 typical, +2.39 fast; hold +0.239 slow,
+0.112 typical, +0.030 fast. Utilization is 51.7%.

Causes and next fixes, each listed in signoff/pending:

* The six shorts are Metal1 rails of the rows that run across the lower lane row (lanes 3 to 5). The rows
  under the lanes must be cut in the floorplan.
* Shift mode is not repaired, and the test_mode net is unbuffered, because the flow's constraints hold
  ``scan_en`` and ``test_mode`` at 0. The flow should leave both free.
* 79 pins exceed capacitance only from the 10 pF board loads on the pads, which need
  ``[[timing.macro_pin]]`` entries. The SRAMs' BIST pins exceed their 0.38 ns slew limit.
* The netlist predates commit 37c3cd2, which widened the dropped-set count, so gatesim's framing run and
  the rtl check fail on it; a rebuild takes the fix.
* The seal ring and the kit's metal fill are added by ``flow/minke/seal_fill.sh`` (1,286 s) to a separate
  GDS, which sign-off does not read yet. Activ and GatPoly are not filled (Activ 30.2% against 35%), so the
  density rules will fail.

.. image:: pictures/minke_routed.png
