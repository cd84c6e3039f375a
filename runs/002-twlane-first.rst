002 and 003: the lane to GDS
============================

The lane went through the whole flow twice, first with the 16-tap window the plan started from, then
with 10 taps once the first synthesis had set it. Both routed with no violations.

::

    REPORT 6_final cells 5036 area_um2 89062 core_um2 142975 utilization_pct 62.3      (16 taps)
    REPORT 6_final slow setup_ns 1.027 tns_ns 0.000 hold_ns 0.166
    REPORT 6_final fast setup_ns 2.677 tns_ns 0.000 hold_ns 0.039

    REPORT 6_final cells 4315 area_um2 76709 core_um2 123180 utilization_pct 62.3      (10 taps)
    REPORT 6_final slow setup_ns 1.246 tns_ns 0.000 hold_ns 0.181
    REPORT 6_final fast setup_ns 2.778 tns_ns 0.000 hold_ns 0.043

The sign-off run of the 10-tap lane ended SIGNOFF OPEN with 27 checks passed: setup +1.14 ns and hold
+0.050 ns after extraction, clock skew 0.24 ns, 2.94 mW, IR drop 0.029% against the lane's 0.5%, DRC and
LVS clean. The one open row was ``twlane:record``, since runs/signoff.csv had no row for the lane yet.

Two settings came from reading the first run. The tree builder took ``sg13g2_buf_16`` for every clock
buffer, about 4,000 um2 of it, so the lane now offers it ``sg13g2_buf_8`` alone, which drives a leaf of
eight sinks within the slew limit and gained setup slack. The delay line's clock gate had been placed
163 um from its 278 registers, so a script now places it at their centre before the tree is built; slack
after the tree rose from +0.44 to +0.58 ns.

The worst path of the 10-tap lane is in the stamp unit (the interpolation's working register through
the x5 adder), off the trip path. The filter trees, split across the delay-line and output cycles, have
over 4 ns to spare.

.. image:: pictures/twlane_routed.png
