014: the release build, ECO in two rounds
=========================================

``make signoff`` was started from an empty build on a clean checkout of commit 7297262. The lane was
built and signed off beside the top's flow::

    SIGNOFF PASS twlane: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults

The top's flow ran through detailed routing and then stopped at the fill step, because the route stage
wrote no ``5_route.sdc`` (earlier builds had one left from a stock route). Commit f712aea adds the copy to
the route stage, and the rest of the recipe was run from there in the same build, one command at a time.
Run 015 is the same ``make signoff`` from an empty build on commit f712aea.

Flow
----

* Global route with 3,550 nets typed above 150 um onto Metal3 to Metal5, no overflow. Detailed route and
  the antenna rounds ended at 0 violations.
* Lane branches after the tree: 18 buffers, every lane within 60 ps of the core's mean on estimates.
* Hold after the four rounds (flow estimates): func +0.10 ns fast, shift +0.14 ns slow and +0.10 ns fast.
* ``check_floorplan`` at ``3_place``: 50 items pass, and the 28 region items fail, since the fences stay
  off in this build (doc/plan.rst, "Placement regions").

ECO
---

Round one (variant ``eco``, from sign-off's parasitics of the routed top) resized 30 drivers over 90% of
their load limit, put 20 buffers in front of the lanes' clock pins and 6 in front of early facing
registers, and 92 delay cells in front of hold endpoints, and routed 369 nets again to 0 violations::

    [INFO FLW-0955] 182 registers face the lanes, clocked at 3.009 to 3.569 ns; the lanes aim at 3.369 ns
    [INFO FLW-0958] Added 6 buffers in front of early registers that face the lanes, now 3.239 to 3.569 ns

Its sign-off, stopped before DRC and LVS, passed every check it ran but electrical::

    FAIL  electrical   11 of 19 items passed
          fail slew/func/slow_1p08V_125C: 4 pins over; worst ...g_pair[0].g_macro[0].u_macro/u_macro/A_ADDR[4] 1.7 ns (at most 0.5952)
          fail capacitance/shift/slow_1p08V_125C: 2 pins over; worst wire16087/X 347.2 fF (at most 300), wire16086/X 324.7 fF

The two loads are buf_1 cells on the scan inputs whose nets reach an antenna diode 1.7 mm away, and the
slews are history macro address pins at the end of long wires. The ECO now buffers every SRAM input over
0.45 ns of slew at slow. Round two (variant ``eco2``, from round one's parasitics) resized 2 drivers,
buffered 9 SRAM inputs, added 1 delay cell and routed 22 nets again. No lane branch needed more.
