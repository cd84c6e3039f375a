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

The first sign-off run of the 10-tap lane ended SIGNOFF OPEN with 27 checks passed. Its one open row
was ``twlane:record``, since runs/signoff.csv had no row for the lane yet. It was run again with
``--record``, and then once more with the row removed (commit 37c3cd2)::

    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          9 of 9 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       18 of 18 items passed
    figures: ... setup_slack_ns=1.1396 hold_slack_ns=0.049792 power_mw=2.9425 ...
    SIGNOFF PASS twlane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

Setup is +1.14 ns and hold +0.050 ns after extraction, clock skew 0.24 ns and port skew 0.16 ns, 2.94 mW
on the workload, IR drop 0.029% against the lane's 0.5%, and DRC, LVS and the router's checker are clean.
The lane's bench is the top's, run where the lane stands (``minke_tb.dut.u_core.u_lane0`` to ``u_lane5``).

Two settings came from reading the first run. The tree builder took ``sg13g2_buf_16`` for every clock
buffer, about 4,000 um2 of it, so the lane now offers it ``sg13g2_buf_8`` alone, which drives a leaf of
eight sinks within the slew limit and gained setup slack. The delay line's clock gate had been placed
163 um from its 278 registers, so a script now places it at their centre before the tree is built. Slack
after the tree rose from +0.44 to +0.58 ns.

The worst path of the 10-tap lane is in the stamp unit (the interpolation's working register through
the x5 adder), off the trip path. The filter trees, split across the delay-line and output cycles, have
over 4 ns to spare.

.. image:: pictures/twlane_routed.png
