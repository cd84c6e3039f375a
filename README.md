# Minke-TWR

Minke-TWR is the protection front end of one line terminal of a transmission-line relay: a standalone
IHP SG13G2 chip at 90 MHz that takes three phase voltages and three phase currents at 1 MSa/s, runs six
traveling-wave lanes and an incremental-quantity path with a directional element, and drives seven trips
at a constant latency of 16 core cycles. It keeps two 2,048-set records around each arrival for
double-ended fault location, reads them out over a 16-bit port, and is set up over a serial register ring.
The traveling-wave lane is hardened once as `twlane` and placed six times in the top level `minke`, with
eight SRAMs and an 80-pad ring.

![The routed top of release 1.1 after its ECO (run 022): lane array and record macros in the core, history row along the north edge, pad ring around](runs/pictures/minke_run022.png)

Release 1.1 is built from commit ee51e64: `make clean signoff` and `make views` ran once on a clean
checkout of it (run 022, runs/022-minke-release.rst). Both levels are signed off, `twlane` and `minke`
(SIGNOFF PASS), and the project's strict antenna check passes on both sealed GDS files. The bus plan is
still not kept in full (6 of 23 rows miss), and the top's placement fences are off.

Release 1.1 changes these things from release 1.0 (commit 885a8ed, run 016), with the RTL unchanged
since commit 2a98de0:

- Each non-clock lane input has its own diode inside the lane, joined below the pin's layer, and the
  lane's abstract carries its pins' gate and diffusion areas, so the top's antenna repair judges these
  nets. With release 1.0's diodes the strict antenna check fails at 260 gates (run 019's GDS, 254 of
  them inside the lanes); release 1.1 passes it.
- Both levels carry spare cells, about 1% of each level's logic (doc/integration.rst, Spare cells).
- The route stage types the long buses onto Metal3 to Metal5 (doc/plan.rst, Long buses): the bus plan
  misses 6 rows against 15.
- The top's stages hash the lane's and the SRAMs' views, so a changed lane rebuilds the top.

Release 1.0 stays buildable from its own commit with the flow of that commit.

## Targets and results

Figures come from run 022, the release build of release 1.1 (`make clean signoff` on a clean checkout of
commit ee51e64, runs/022-minke-release.rst), unless the row names another run.

| target | specification | measured | run |
|---|---|---|---|
| clock | 90 MHz (11.111 ns) at slow, 1.08 V, 125 C, 0.35 ns setup uncertainty, 5% OCV | lane +1.161 ns; top +1.502 ns func, +2.127 ns shift at slow (sign-off) | run 022 |
| hold | 50 ps at slow and fast (as hold uncertainty) | lane +0.054 ns; top +0.051 ns at fast in both modes, over the 50 ps (sign-off) | run 022 |
| trip latency | at most 18 cycles, constant | 16 on every trip of every run, spread 0 | bench in run 022's sign-off |
| throughput | one set per 90 core cycles | 90 cycles per set, no set lost | bench in run 022's sign-off |
| torque step | one cycle | one cycle (integrator add, pickup compare and supervision in the same register stage) | RTL, 49fba3b |
| outline | 52% utilization, die at most 12,031,000 um2 | 4,340 x 2,772 um (12,030,480 um2); 51.59% (scripts/utilization) | run 022 |
| static IR drop | 3% per rail, 2.5% top and 0.5% lane | lane 0.024%; top 0.42% VDD, 0.46% VSS | run 022 |
| power | (none) | 59.1 mW at typical on the bench's workload (sign-off's power check; SRAMs 17.5 mW, clock 21.9 mW) | run 022 |
| port skew | registers at a port or the lane boundary within 0.3 ns (or 2% of the period) of their mean | lane boundary 0.185 ns from the mean at slow, 0.078 ns at fast; every port group within its limit (scripts/port_skew PASS) | run 022 |
| DRC | the kit's deck on the sealed and filled GDS, no marker | 0 markers: the kit's main and extra rules, lanes, SRAMs and pad cells as black boxes; 955 Pad.fR markers where the kit's bond pad meets its I/O cell are not counted by sign-off | run 022 |
| size | about 31,000 cells (estimate) | 47,700 at `DS_TAPS` = 10 (top 26,160, lane 3,590) | run 001 |
| antennas | the kit's rules (part of DRC) | sign-off's antenna check and the kit's deck pass; the project's strict check (a diode counted from the layer that joins it) passes on the lane's and the top's sealed GDS | run 022 |
| bus plan | every bus over 1 mm kept in the routed chip, no multicycle | not kept: 6 of 23 rows miss, 3 on length (the fences are off) and 3 through two single nets that the detailed router moved onto Metal2; every segment meets setup (worst +1.714 ns); no timing exception on any bus path. With the fences on (run 023), every planned length holds and 9 rows miss on layers, but its ECO stops | runs 022, 023 |

## What is closed and what is open

Closed:
- The full RTL of both levels at full size, frozen at commit 2a98de0, with the specification
  (doc/plan.rst, doc/interface.rst), the review table (doc/design_review.rst), the integration notes
  (doc/integration.rst) and the bond list (doc/bond_list.csv, written from run 016's layout by
  `scripts/bond_list`, which checks it against the floorplan's pad order; run 022's layout passes it).
- The self-checking testbench with its reference model: eleven runs, all passing, among them a run for
  each reset alone in mid-traffic with an access in the first cycle after it (`reset_ports`,
  `ring_resets`, `reset_traffic`); mutants 27 of 30 caught, the 3 survivors traced to why no port can show
  them (runs/007-bench-mutants.rst); 99.4% line and 98.3% branch coverage. CI holds all of it (`make test`).
- Release 1.1: both levels signed off in one `make clean signoff` from an empty build (run 022), `twlane`
  and `minke` SIGNOFF PASS, DRC and LVS included, with the ECO in two rounds and no step by hand, and
  `make views` wrote every hand-off view of both levels.
- The top: routed to a sealed and filled GDS with supply straps drawn by the kit's rules, long nets typed
  onto Metal3 to Metal5 at global routing with Metal4 at its full capacity and Metal2 obstructions in the
  row-free macro gaps, the lanes' clock branches aligned with the registers that face them, and an ECO
  that repairs loads, slews and hold from sign-off's parasitics with a margin under each limit.
- The project's checks on run 022: flat timing of both levels PASS (setup +1.502 ns, hold +0.051 ns),
  port skew PASS, scan shift through all four chains PASS (2,006, 2,006, 2,006 and 2,004 flops),
  four-state simulation of the final netlist PASS, utilization PASS (51.59%), the bond list in the
  floorplan's pad order PASS, the lane's floorplan check PASS (30 items), and the strict antenna check
  PASS on both levels.
- Antennas at the lane inputs: a diode inside the lane on each non-clock input, joined below the pin's
  layer, and each pin's gate and diffusion areas in the lane's abstract (doc/integration.rst). The lane
  also passes the strict antenna check with a 1 mm wire on each input's own layer, which the old lane
  failed at 248 gates (run 021). The SRAMs' LEFs already carry the gate area of every input.
- Spare cells in both levels, about 1% of each level's logic in clusters over every unit
  (doc/integration.rst, Spare cells, with the steps of a metal-only ECO, which has not been exercised).
- The top's stages hash the lane's and the SRAMs' views, so a changed lane rebuilds the top (a changed
  lane Liberty reran the top's synthesis once, and then read unchanged).

Open (see signoff/pending, runs/ and doc/plan.rst):
- Bus plan (scripts/bus_plan): release 1.1 misses 6 of 23 rows (15 in release 1.0). Three miss on length
  because the placement fences are off. The other three run through two single nets, `set_data[14]`
  (350 um) and `net14610` (534 um), on Metal2 in the channel column between the record macros: the global
  route holds both on Metal4 there, with free tracks, and the detailed router, which has no layer range
  per net, moved them one track aside (runs/021-minke-development.rst). No flow change answers that yet.
  A later reading of the global-route database found that net14610 and most such nets elsewhere already had Metal2 guides there, most likely from the antenna repair's global reroute, which runs after route.guide is written; only set_data[14] was moved off Metal4 guides by the detailed router.
- The placement fences (`PLACEMENT_REGIONS=1`, doc/plan.rst, Placement regions) keep every planned bus
  length in the routed top (run 023), but there 9 rows miss on layers through the same detailed-router
  moves, setup is +0.478 ns before the ECO, and the first ECO round stops in legalization in the report
  station's fence, which holds 75.8% of its rows. The fences are to be sized from their groups' area
  (review row C6), and the tree's wider spread at the registers that face the lanes with the fences
  (3.144 to 3.774 ns, against 3.008 to 3.443 ns) has not been read. Diodes at fenced gates now join
  their gate's fence (row C4, commit 8d434e8), measured at global route only. Rows C1 and C5 are open.
- The placement-region items of `check_floorplan` fail on the top while the fences are off (run 022), and
  the check's fill item fails 13 fences of trial 3 (doc/plan.rst, Placement regions).
- Hold at fast is +0.051 ns over the 50 ps hold uncertainty at one endpoint; the ECO pads hold to 0.05 ns
  on its own estimate.
- The size is 47,700 cells against the estimate of 31,000 (run 001).
- A behaviour of the frozen RTL that doc/interface.rst states and no test judges against the plan: a core
  reset after bit 46 of a ring frame is not reported in that frame.

## Using it

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys, Verilator, Icarus Verilog, OpenROAD and KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`.
`build/` holds every result and is never committed.

Test command (CI runs it through `.ci/run`):

    make test

It runs `signoff run signoff/minke.toml --only lock,design,bench,coverage,mutants`. Other targets:

- `make clean signoff`: both levels from an empty build to sealed and filled GDS, the lane's sign-off, the
  top's ECO (a second round only if sign-off's electrical or slack checks fail on the first), the top's
  sign-off and the project's checks, about four and a half hours outside CI (4 h 18 min in run 022,
  two of them the top's sign-off). Without `clean`, a stage
  runs again only when the content of its inputs has changed.
- `make views`: the hand-off views of both levels (doc/integration.rst), after `make signoff`.
- `make twlane-place`, `make minke-final` and the other stages (`make help`); `make minke-eco` for one ECO
  round; `make checks` for the project's own checks; `make picture BLOCK=minke` for the layout picture.
- The route stage's bus-layer measures (doc/plan.rst, Long buses) are on by default from commit 4cacdc5;
  `BUS_LAYERS=0` turns them off. The placement fences are off by default; `PLACEMENT_REGIONS=1` turns
  them on. Release 1.1 is built from commit ee51e64 and release 1.0 from its own commit, 885a8ed, each
  with the flow of its commit.
- `TOP_SIGNOFF_ARGS` and `LANE_SIGNOFF_ARGS` pass extra arguments to the two sign-off runs of `make
  signoff`, for a development run that leaves checks out or records its figures; a release run gives
  neither.
- `scripts/antenna_strict GDS TOPCELL` runs the kit's antenna rules with each diode counted from the layer
  that joins it, which sign-off does not do (over an hour on the top). `make signoff` runs it on each
  level beside that level's sign-off, and `make checks` runs it on both levels.
- `scripts/bond_list` writes the bond list from a final layout and checks it against the floorplan's pad
  order.

The figures above come from the runs and commits that each row names: release 1.1's from run 022
(commit ee51e64), the fenced flow's from run 023 (the same commit, `PLACEMENT_REGIONS=1`), and release
1.0's from run 016 (commit 885a8ed). The commits after ee51e64 add documents, run records, the floorplan
check that judges the database's groups (6a4848e), and the step that puts diodes at fenced gates into
their gate's fence (8d434e8). That step changes the route stage's scripts, so the route stage runs again
after it; with the fences off it wraps nothing, and its global route from a tree of run 019 gave the same
placement, groups, connectivity and guides with and without it (text dumps compared). The detailed route,
the ECO and sign-off of those commits were not rebuilt.
