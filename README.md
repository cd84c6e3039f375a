# Minke-TWR

Minke-TWR is the protection front end of one line terminal of a transmission-line relay: a standalone
IHP SG13G2 chip at 90 MHz that takes three phase voltages and three phase currents at 1 MSa/s, runs six
traveling-wave lanes and an incremental-quantity path with a directional element, and drives seven trips
at a constant latency of 16 core cycles. It keeps two 2,048-set records around each arrival for
double-ended fault location, reads them out over a 16-bit port, and is set up over a serial register ring.
The traveling-wave lane is hardened once as `twlane` and placed six times in the top level `minke`, with
eight SRAMs and an 80-pad ring.

![The routed top of release 1.3 after its ECO rounds (run 029): lane array and record macros in the core, history row along the north edge, pad ring around](runs/pictures/minke_run029.png)

Release 1.3 is built from commit 494a944 (run 029, runs/029-minke-release.rst). `make clean signoff`
and then `make views` ran once on a clean checkout of that commit, from an empty build, with nothing done
by hand. Each level's sign-off gives SIGNOFF PASS, `twlane` and `minke`, the project's strict antenna
check passes on both sealed GDS files, and `make views` wrote every hand-off view. The design is not
signed off, because `scripts/bus_plan` fails: 5 of its 23 rows miss, all on length, with the placement
fences off, and `make signoff` exits with status 2 for that reason alone.

Release 1.3 changes these things from release 1.2 (commit 5eb0f34, run 026):

- The top's TopMetal2 straps stand 5 um apart in each VDD/VSS pair, not 4 um, so they keep the kit's
  recommended rule TM2.bR (5 um beside a TopMetal2 line over 5 um wide, over a parallel run of over
  50 um), which every pair broke before. Nothing below TopMetal2 moved, and every other figure of the
  release equals release 1.2's (doc/plan.rst, Power).
- Sign-off runs the kit's deck with its recommended rules. The kit's TM2.bR does not mark two wide lines
  side by side under KLayout's default shielding, so both levels' sign-off also checks the rule in
  transparent mode as an own deck (`flow/drc/tm2_wide_space.drc`); it marks the breaking pairs of
  `tests/cases/drc_tm2_wide_space.py` and nothing else.
- The bench's run `ring_resets` reads the eight loop settings, LOOP_STATUS and HIST_COUNT after a core
  reset that follows writes to them, so LOOP_R without its reset and LOOP_STATUS reset to all ones now
  fail it (runs/028-bench-reset-mutants.rst); `make mutant-cases` holds the two faults in CI. No RTL
  changed.

Release 1.2's changes from release 1.1 are listed in the README of commit 5eb0f34.
Releases 1.0, 1.1 and 1.2 stay buildable from their own commits with the flow of those commits.

## Targets and results

Figures come from run 029, the release build of release 1.3 (commit 494a944,
runs/029-minke-release.rst), unless the row names another run.

| target | specification | measured | run |
|---|---|---|---|
| clock | 90 MHz (11.111 ns) at slow, 1.08 V, 125 C, 0.35 ns setup uncertainty, 5% OCV | lane +1.161 ns; top +1.289 ns func, +1.925 ns shift at slow (sign-off) | run 029 |
| hold | 50 ps at slow and fast (as hold uncertainty) | lane +0.054 ns; top +0.032 ns func and +0.059 ns shift at fast, over the 50 ps (sign-off) | run 029 |
| trip latency | at most 18 cycles, constant | 16 on every trip of every run, spread 0 | bench in run 029's sign-off |
| throughput | one set per 90 core cycles | 90 cycles per set, no set lost | bench in run 029's sign-off |
| torque step | one cycle | one cycle (integrator add, pickup compare and supervision in the same register stage) | RTL, 49fba3b |
| outline | 52% utilization, die at most 12,031,000 um2 | 4,340 x 2,772 um (12,030,480 um2); 51.57% (scripts/utilization) | run 029 |
| static IR drop | 3% per rail, 2.5% top and 0.5% lane | lane 0.024%; top 0.42% VDD, 0.46% VSS | run 029 |
| power | (none) | 59.9 mW at typical on the bench's workload (sign-off's power check; SRAMs 17.5 mW, clock 22.7 mW) | run 029 |
| port skew | registers at a port or the lane boundary within 0.3 ns (or 2% of the period) of their mean | lane boundary 0.234 ns from the mean at slow, 0.130 ns at fast; every port group within its limit (scripts/port_skew PASS) | run 029 |
| DRC | the kit's deck on the sealed and filled GDS, no marker | 0 markers: the kit's main, extra and recommended rules, and TM2.bR again in transparent mode as an own deck, lanes, SRAMs and pad cells as black boxes; 955 Pad.fR markers where the kit's bond pad meets its I/O cell are not counted by sign-off | run 029 |
| size | about 31,000 cells (estimate) | 47,700 at `DS_TAPS` = 10 (top 26,160, lane 3,590) | run 001 |
| antennas | the kit's rules (part of DRC) | sign-off's antenna check and the kit's deck pass; the project's strict check (a diode counted from the layer that joins it) passes on the lane's and the top's sealed GDS | run 029 |
| bus plan | every bus over 1 mm kept in the routed chip, no multicycle | not kept: 5 of 23 rows miss, all on length (the fences are off); no net of a bus runs over 50 um off its layers; every segment meets setup (worst +1.501 ns); no timing exception on any bus path. With the fences on (run 023, release 1.1's flow), every planned length holds, but its ECO stops | runs 029, 023 |

## What is closed and what is open

Closed:
- The full RTL of both levels at full size, frozen at commit 2a98de0 and changed once since, at commit
  f1125af (bus errors reported at their word), with the specification (doc/plan.rst,
  doc/interface.rst), the review table (doc/design_review.rst), the integration notes
  (doc/integration.rst) and the bond list (doc/bond_list.csv, written from run 016's layout by
  `scripts/bond_list`, which checks it against the floorplan's pad order; run 029's layout passes it).
- The self-checking testbench with its reference model: twelve runs, all passing, among them a run for
  each reset alone in mid-traffic with an access in the first cycle after it (`reset_ports`,
  `ring_resets`, `reset_traffic`) and `bus_errors`, which reads the error registers after a bus error
  with no set after it, and reads of every loop setting and of LOOP_STATUS after a core reset that
  follows writes to them (`make mutant-cases` holds two reset faults that only these reads catch); mutants 27 of 30 caught (19 of 20 in control logic), the 3 survivors traced to
  why no port can show them (runs/007-bench-mutants.rst); 99.4% line and 98.4% branch coverage. Sign-off
  allows twelve runs, so a new case must join an existing run. CI holds all of it (`make test`).
- Release 1.3's sign-off of each level: one `make clean signoff` from an empty build of commit 494a944
  (run 029) gives SIGNOFF PASS for `twlane` and `minke`, DRC (with the own deck for TM2.bR) and LVS
  included, and `make views` wrote every hand-off view of both levels.
- The top: routed to a sealed and filled GDS with supply straps drawn by the kit's rules, long nets typed
  onto Metal3 to Metal5 at global routing with Metal4 at its full capacity and Metal2 obstructions in the
  row-free macro gaps, the lanes' clock branches aligned with the registers that face them, an ECO that
  repairs loads, slews and hold from sign-off's parasitics with a margin under each limit, a bus-layer
  stage that takes the typed nets left on Metal2 back to Metal3 to Metal5, and a diode round for the
  gates that the strict antenna check reports.
- The project's checks on run 029, apart from the bus plan (below): flat timing of both levels PASS (setup +1.289 ns, hold +0.032 ns),
  port skew PASS, scan shift through all four chains PASS (1,995, 1,995, 1,995 and 1,993 flops),
  four-state simulation of the final netlist PASS, utilization PASS (51.57%), the bond list in the
  floorplan's pad order PASS, the floorplan check PASS on the lane (30 items) and on the top (54 items,
  with the 32 placement-region items apart), and the strict antenna check PASS on both levels.
- CI runs each level's early sign-off on the database that it placed (the lane after global placement,
  the top after detailed placement), and holds the placed top to its floorplan and scan targets (macro
  orientations and keep-outs, pad order, the four chains, utilization, spare clusters); a history macro in
  MX or two merged chains fail it (tests/cases).
- Antennas at the lane inputs: a diode inside the lane on each non-clock input, joined below the pin's
  layer, and each pin's gate and diffusion areas in the lane's abstract (doc/integration.rst). The SRAMs'
  LEFs already carry the gate area of every input.
- Spare cells in both levels, about 1% of each level's logic in clusters over every unit
  (doc/integration.rst, Spare cells, with the steps of a metal-only ECO, which has not been exercised).
- The top's stages hash the lane's and the SRAMs' views, so a changed lane rebuilds the top.

Open (see signoff/pending, runs/ and doc/plan.rst):
- The design is not signed off. `scripts/bus_plan` fails on release 1.3 (run 029): 5 of 23 rows miss,
  all on length, because the placement fences are off, and `make signoff` exits with status 2.
- The placement fences (`PLACEMENT_REGIONS=1`, doc/plan.rst, Placement regions) are sized from their
  groups' area at global routing (review row C6). A build of them at eight threads through one ECO round
  and the bus-layer stage (trial 4, run 027) keeps every bus length and every segment's setup, and misses 2 of 23
  bus-plan rows on the ports' share of wire off Metal3 to Metal5. Sign-off's parasitics, electrical,
  slack and routing checks pass on it (setup +0.550 ns, hold +0.041 ns), but it has had no strict
  antenna check, DRC, LVS or full sign-off, and after the ECO three channel-column fences fill 55.8% to
  60.6% of their rows against the floorplan check's 55%. Rows C1 and C5 are open, and the tree's spread
  at the registers that face the lanes with the fences has not been read.
- The placement-region items of the floorplan check fail on the top while the fences are off (32 items,
  counted apart under their pending row).
- Hold at fast is +0.032 ns over the 50 ps hold uncertainty at one endpoint; the ECO pads hold to 0.05 ns
  on its own estimate.
- The size is 47,700 cells against the estimate of 31,000 (run 001).
- A behaviour of the RTL that doc/interface.rst states and no test judges against the plan: a core
  reset after bit 46 of a ring frame is not reported in that frame.

## Using it

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys, Verilator, Icarus Verilog, OpenROAD and KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`.
`build/` holds every result and is never committed.

Test command (CI runs it through `.ci/run`):

    make test

It runs `signoff run signoff/minke.toml --only lock,design,bench,coverage,mutants`. Other targets:

- `make clean signoff`: both levels from an empty build to sealed and filled GDS, the lane's sign-off, the
  top's ECO rounds (a second round only if sign-off's electrical or slack checks fail on the first), the
  bus-layer stage, the strict antenna check on its result and a diode round if that fails, the top's
  sign-off and the project's checks, about three hours outside CI at eight threads (run 029: 32 minutes
  from an empty build to the top's final stage, 3 h 8 min in all). Without `clean`, a stage runs again
  only when the content of its inputs has changed.
- `make views`: the hand-off views of both levels (doc/integration.rst), after `make signoff`.
- `make twlane-place`, `make minke-final` and the other stages (`make help`); `make minke-eco` for one ECO
  round (with `ECO_ANTENNA_REPORT`, the strict check's marker database, it also puts a diode at each
  reported gate); `make minke-bus-layers` for the bus-layer stage alone; `make checks` for the project's
  own checks; `make picture BLOCK=minke` for the layout picture.
- The route stage's bus-layer measures (doc/plan.rst, Long buses) are on by default from commit 4cacdc5;
  `BUS_LAYERS=0` turns them off. The placement fences are off by default; `PLACEMENT_REGIONS=1` turns
  them on. Release 1.3 is built from commit 494a944, release 1.2 from 5eb0f34, release 1.1 from ee51e64
  and release 1.0 from 885a8ed, each with the flow of its commit.
- `make mutant-cases` applies each fault in `tests/cases/mutant_*.patch` to a copy of the committed
  sources and fails unless the bench run that the patch names fails on it (CI runs it; about 45 s).
- `TOP_SIGNOFF_ARGS` and `LANE_SIGNOFF_ARGS` pass extra arguments to the two sign-off runs of `make
  signoff`, for a development run that leaves checks out or records its figures; a release run gives
  neither.
- `scripts/antenna_strict GDS TOPCELL` runs the kit's antenna rules with each diode counted from the layer
  that joins it, which sign-off does not do (about 35 minutes on the top). `make signoff` runs it on the
  ECO's last round before the top's sign-off, and on each level beside that level's sign-off; `make
  checks` runs it on both levels.
- `scripts/bond_list` writes the bond list from a final layout and checks it against the floorplan's pad
  order.

The figures above come from the runs and commits that each row names: release 1.3's from run 029
(commit 494a944), the fenced flow's from run 023 (commit ee51e64, release 1.1's flow,
`PLACEMENT_REGIONS=1`) and run 027 (commit 3b2e77c). Release 1.2's figures are in
runs/026-minke-release.rst, release 1.1's in runs/022-minke-release.rst and release 1.0's in
runs/016-minke-release.rst. The commits after 494a944 add documents and run records only.
