013: the lane clock branches, long nets on Metal3 to Metal5, and placement regions
==================================================================================

Three changes for the closure of the bus plan and the lane boundary were tried on the top before the
release run, each judged at the stage where it shows. The lane was rebuilt from an empty build (SIGNOFF
PASS inputs unchanged) and the top was taken from synthesis.

Lane clock branches after the tree
----------------------------------

``flow/minke/post_cts.tcl`` now puts buffers in front of each lane's clock pin until the lane's registers
(the pin plus the lane's own insertion, 0.754 ns at slow from ``twlane_slow.latency``) meet the core's mean
on placement estimates. Eighteen buffers brought every lane within 60 ps of the core's 3.751 ns at the tree
step::

    [INFO FLW-0949] u_core/u_lane0/clk registers at 3.730 ns against the core's 3.751 ns
    [INFO FLW-0949] u_core/u_lane5/clk registers at 3.757 ns against the core's 3.751 ns
    [INFO FLW-0950] Added 18 buffers in front of the lanes' clock pins.

Routed (no regions, long nets typed above 150 um), ``scripts/port_skew`` still failed at slow, because the
placement estimates had put the lanes' pins too late against the routed tree::

    PORT_SKEW func slow lane boundary: 1514 registers, insertion 3.011 ns, spread 0.945 ns, worst 0.478 ns from the mean (limit 0.300 ns) FAIL
    PORT_SKEW func fast lane boundary: 1514 registers, insertion 1.414 ns, spread 0.519 ns, worst 0.279 ns from the mean (limit 0.300 ns) pass

The lanes' clock pins arrived at 1.86 to 2.29 ns and their registers 2.67 to 3.10 ns, against 2.96 to
3.48 ns for the 182 top registers that face them. The ECO therefore aligns the branches again on
sign-off's parasitics, and also moves the facing registers that arrive early (doc/plan.rst, "Clocks,
resets and modes").

Long nets on Metal3 to Metal5
-----------------------------

``flow/minke/long_nets.tcl`` types every signal net whose pins span more than a set distance as a clock net
for each global route call, with the router's clock layer range at Metal3 to Metal5. On the lane, twenty
nets so typed got guides on Metal4 and Metal5 alone apart from pin access. On the top with 150 um and no
regions, 3,550 nets were typed, global routing had no overflow (Metal2 11.9%, Metal3 18.6%, Metal4 7.7%,
Metal5 7.4% of the derated capacity) and detailed routing ended at 0 violations. Measured against the
revised plan, the buses ran 0 to 17% of their wire off Metal3 to Metal5 beyond pin access (the plan
allows 2%), 13 of 20 rows failing, on lengths too since nothing was fenced.

Placement regions
-----------------

With every strip unit and station fenced at about 55% (``flow/minke/regions.txt`` of the first revision),
global routing overflowed: 6,291 without the long-net typing and 16,653 with it at 50 um, the demand
rising from 454,000 to 689,000 tracks. The congested gcells lay at the strip centre (x 1,750 to 2,250,
y 250 to 500), where the set assembly, ``set_cdc`` and ``rec_capture`` were packed beside each other under
the converging buses, and around ``time_base`` in the north gap (x 2,000 to 2,500, y 2,000 to 2,500). The
routing run with those fences was stopped in its overflow iterations. The strip units and ``time_base``
were then spread at lower density with gaps between the strip's fences, and the plan's lengths follow the
new rectangles.

What was not run
----------------

Sign-off was not run on these databases; each was judged by the flow's own reports and the project's
scripts named above.
