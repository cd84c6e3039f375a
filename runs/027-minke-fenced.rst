027: the sized fences through the ECO and the bus-layer stage
=============================================================

The top was built with ``PLACEMENT_REGIONS=1`` at eight threads through ``make``, on commit 5eb0f34's
flow with commit aa41a05's ``regions.txt`` (trial 4's rectangles, doc/plan.rst, Placement regions), from
global placement to the final stage. The lane, the top's synthesis and its floorplan came from a build
whose stage stamps matched. One ECO round (``make minke-eco``) and the bus-layer stage
(``make minke-bus-layers``) followed, as ``make signoff`` runs them. The strict antenna check, the diode
round, DRC, LVS and the rest of sign-off were not run, so this is a development run and not a release.

The bus-layer stage stopped twice before it ran through. The fences' antenna repair nests the long-net
typing, and the inner call dropped the record of the clock nets that the outer one then read
(``can't read "::clock_nets_before"``). The detailed route after that repair ran without pin access and
stopped on an assertion in the router's pin access at the new diodes. The first was fixed in
``long_nets.tcl`` by giving the nets back only in the outermost call, the second in
``bus_layers_eco.tcl`` by finding pin access again for that route. The release runs never reach either,
since their stage's antenna check finds nothing to mend.

::

    signoff run ... -D results=.../eco --only parasitics,electrical,slack        figures: setup_slack_ns=0.55019 hold_slack_ns=0.040729
    [INFO FLW-0981] 25 long nets run over 50 um on Metal1 and Metal2.
    [INFO FLW-0984] u_core/u_iq_path.u_history/net23621: 39 um on Metal1 and Metal2 away from its pins after routing.
    PASS  parasitics / electrical / slack / routing                             (bus_layers variant)
    BUS_PLAN FAIL: 2 of 23 buses miss the plan at 6_final.odb, 0 timing exceptions on their paths, worst segment setup 1.760 ns, 47 segments timed and 0 untimed (func, slow)
    FAIL  region fill: set_lane_station: 60.6% of its 17342 um2 of rows (limit 55%)
    check_floorplan: 115 passed, 3 failed, 0 pending

.. list-table::
   :header-rows: 1

   * - figure
     - run 026 (release 1.2, fences off)
     - this run (fences on)
   * - setup (func slow), hold (fast), from sign-off's slack check
     - +1.289 ns, +0.032 ns
     - +0.550 ns, +0.041 ns
   * - wire after the bus-layer stage
     - 3,201,022 um
     - 3,864,979 um
   * - nets that the bus-layer stage took, worst left on Metal1 and Metal2
     - 9, 56 um (not in a bus)
     - 25, 39 um
   * - bus-plan rows missing
     - 5 of 23, all on length
     - 2 of 23, the two ports on their share of wire off Metal3 to Metal5 (2.8% and 5.4%)
   * - floorplan check of the top
     - 54 passed, 32 region items pending
     - 115 passed, 3 fill items failed

The routed top is in ``runs/pictures/minke_run027_fenced.png``. Setup is 0.74 ns lower than with the
fences off, and the channel column's fences need more room for the cells that the ECO and the stage add.
