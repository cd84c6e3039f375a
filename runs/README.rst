Runs
====

Each row is a flow run that decided something. Slack is at the slow corner (1.08 V, 125 C) with 5% OCV
derates and 0.35 ns setup uncertainty unless the row says otherwise, and hold is the worse of the slow and
fast corners. Figures before the clock tree use ideal clocks. The commit is the one whose RTL and scripts
the run used.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area
   * - 001
     - both
     - synthesis
     -
     -
     -
     -
     -
     - minke 0.50 mm2 with scan, twlane 0.061 mm2
   * - 002
     - twlane, 16 taps
     - final
     - +1.027
     - 0
     - +0.039
     - 0
     - 0
     - 89,062 um2, 62.3%
   * - 003
     - twlane, 10 taps
     - final, SIGNOFF PASS
     - +1.14 (sign-off)
     - 0
     - +0.050 (sign-off)
     - 0
     - 0
     - 76,709 um2, 62.3%
   * - 004
     - minke
     - detailed placement
     - -2.75
     - -40.19
     - -0.57
     -
     -
     - 562,827 um2, 52.6%
   * - 005
     - minke
     - clock tree
     - +0.21 (after the tree)
     - 0
     - +0.03 (fast)
     - 0 (global route check)
     -
     - 506,541 um2, 51.9%
   * - 006
     - minke
     - final, sign-off FAIL
     - +0.220 func, -0.203 shift
     - 0 func
     - +0.030 func (fast), -3.388 shift
     - 0
     - 0 router, 6 shorts
     - 51.7%
   * - 008
     - minke
     - final, sign-off without DRC
     - +0.205 func, +2.085 shift
     - 0
     - -0.015 func (fast), -1.879 shift (slow)
     - 0
     - 0 router, no short
     - 621,537 um2
   * - 010
     - minke
     - final, sign-off stopped in DRC
     - met in both modes
     - 0
     - met in func, -0.098 shift (fast), 9 endpoints
     - 0
     - 0 router
     - 51.63%
   * - 011
     - minke, ECO on 010
     - final, full sign-off
     - +1.079 (flat timing, func slow)
     - 0
     - +0.054 (flat timing, shift fast)
     - 0
     - see run record
     - 51.6%
   * - 013
     - minke, experiments
     - detailed route (no fences), global route (fences)
     - see run record
     -
     - +0.10 (flow estimate)
     - 0 without fences, 6,291 and 16,653 with them
     - 0 routing violations
     - 50.6% (placed)
   * - 014
     - both, release
     - final and ECO in two rounds, full sign-off
     - +1.092 (sign-off, func slow)
     - 0
     - +0.052 (sign-off, shift fast)
     - 0
     - see run record
     - 51.63%
   * - 016
     - both, release 1.0
     - ``make clean signoff`` in one piece, ECO in one round, SIGNOFF PASS at both levels
     - +1.094 (sign-off, func slow)
     - 0
     - +0.048 (sign-off, fast)
     - 0
     - 0 (sign-off)
     - 51.63%
   * - 017
     - minke, BUS_LAYERS=1
     - final from run 016's clock tree, no ECO
     - +1.064 (sign-off's slack check, func slow)
     - 0
     - -0.095 (shift fast, before an ECO)
     - 0
     - 0 router
     - see run record
   * - 018
     - minke, BUS_LAYERS=1
     - final from run 016's clock tree, no ECO
     -
     -
     -
     - 0
     - 0 router
     - see run 017's record
   * - 019
     - both, ``BUS_LAYERS`` on
     - ``make signoff`` in one piece, ECO in one round, SIGNOFF PASS twlane, minke failed only the record check
     - +1.025 (sign-off, func slow)
     - 0
     - +0.047 (sign-off, fast)
     - 0
     - 0 (sign-off)
     - 51.6%
   * - 020
     - minke, 50 um typing span
     - final from run 019's clock tree, no ECO
     - +1.113 (sign-off's slack check, func slow)
     - 0
     - -0.029 (shift fast, before an ECO)
     - 0
     - 0 router
     - see run record
   * - 021
     - both, development run of the release 1.1 flow
     - ``make signoff`` stages from an empty build, top sign-off without DRC, ECO in two rounds, SIGNOFF
       PASS twlane, minke 28 checks passed
     - +1.502 (sign-off, func slow)
     - 0
     - +0.051 (sign-off, fast)
     - 0
     - 0 router
     - see run record
   * - 022
     - both, release 1.1 (``make clean signoff`` and ``make views`` on a clean checkout)
     - sealed and filled GDS, ECO in two rounds, SIGNOFF PASS twlane and minke, every view written
     - +1.502 (sign-off, func slow)
     - 0
     - +0.051 (sign-off, fast)
     - 0
     - 0 (sign-off)
     - 51.6%
   * - 023
     - both, placement fences on
     - the top through the finish; the first ECO round stopped in legalization (DPL-0016 in the report
       station's fence)
     - +0.478 (sign-off's slack check before the ECO, func slow)
     - 0
     - -0.622 (shift slow, before the ECO)
     - 0
     - 0 router
     - see run record
   * - 024
     - both, the bus-error RTL of commit f1125af
     - sealed and filled GDS, ECO in one round, SIGNOFF PASS twlane; minke 29 checks passed and the
       record failed (its figures renewed); strict antenna check failed at one buffer input
     - +1.287 (sign-off, func slow)
     - 0
     - +0.032 (sign-off, fast)
     - 0
     - 0 (sign-off)
     - 51.6%
   * - 025
     - both, release 1.2 (``make signoff`` and ``make views`` on a clean checkout, from run 024's stages)
     - ECO in one round, bus-layer stage and diode round, SIGNOFF PASS twlane and minke, strict antenna
       check PASS on both, every view written
     - +1.289 (sign-off, func slow)
     - 0
     - +0.032 (sign-off, fast)
     - 0
     - 0 (sign-off)
     - 51.6%
   * - 026
     - both, release 1.2 (``make clean signoff`` and ``make views`` on a clean checkout of 5eb0f34, from an
       empty build; replaces run 025, whose databases it repeated bit for bit)
     - ECO in one round, bus-layer stage and diode round, SIGNOFF PASS twlane and minke, strict antenna
       check PASS on both, bus plan FAIL (5 of 23 rows), every view written
     - +1.289 (sign-off, func slow)
     - 0
     - +0.032 (sign-off, fast)
     - 0
     - 0 (sign-off)
     - 51.6%
   * - 027
     - minke, fences on (trial 4's rectangles), eight threads
     - ECO in one round and the bus-layer stage; sign-off's parasitics, electrical, slack and routing
       checks pass, bus plan 2 of 23 rows missing, no strict antenna check, DRC, LVS or full sign-off
     - +0.550 (sign-off's slack check, func slow)
     - 0
     - +0.041 (sign-off's slack check, fast)
     - 0
     - not run
     - not measured
   * - 029
     - both, release 1.3 (``make clean signoff`` and ``make views`` on a clean checkout of 494a944, from an
       empty build; TopMetal2 straps 5 um apart, TM2.bR as an own deck)
     - ECO in one round, bus-layer stage and diode round, SIGNOFF PASS twlane and minke, strict antenna
       check PASS on both, bus plan FAIL (5 of 23 rows), every view written
     - +1.289 (sign-off, func slow)
     - 0
     - +0.032 (sign-off, fast)
     - 0
     - 0 (sign-off, with TM2.bR)
     - 51.6%

Runs 002 and 003 used the lane RTL of commit 49fba3b (002 before ``DS_TAPS`` was set to 10), which has
not changed since, and the flow scripts of commit 516568c. Runs 004 and 005 used those flow scripts with
the top RTL of an intermediate state between 49fba3b and f39ecfa, while the incremental-quantity path was
reworked, so their figures are indicative of the flow and floorplan, not of a commit's RTL. Run 006 used
the RTL of commit f39ecfa and the route scripts of the commit that added its record.

Run 008 used the RTL of commit 77e6fb1, runs 010 to 023 the frozen RTL of commit 2a98de0, and runs 024 to
027 and 029 the RTL of commit f1125af. Each used the
flow scripts of the commit that its record names.
