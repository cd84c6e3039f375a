# Minke-TWR

Minke-TWR is the protection front end of one line terminal of a transmission-line relay: a standalone
IHP SG13G2 chip at 90 MHz that takes three phase voltages and three phase currents at 1 MSa/s, runs six
traveling-wave lanes and an incremental-quantity path with a directional element, and drives seven trips
at a constant latency of 16 core cycles. It keeps two 2,048-set records around each arrival for
double-ended fault location, reads them out over a 16-bit port, and is set up over a serial register ring.
The traveling-wave lane is hardened once as `twlane` and placed six times in the top level `minke`, with
eight SRAMs and an 80-pad ring.

![The routed top after the ECO (run 016): lane array and record macros in the core, history row along the north edge, pad ring around](runs/pictures/minke_run016.png)

Release 1.0 is built from commit 885a8ed: `make clean signoff` and `make views` ran once on a clean
checkout of it (run 016, runs/016-minke-release.rst). Both levels are signed off, `twlane` and `minke`
(SIGNOFF PASS). The bus plan is not kept in the routed chip, the top's placement regions are off, and the
project's strict antenna check, written after the release, fails on gates inside the lanes (see below).

Main after release 1.0 carries the flow for release 1.1, which is not released yet. Each lane input now
has its own diode inside the lane and the lane's abstract carries its pins' antenna areas, both levels
carry spare cells, the route stage keeps the long buses on Metal3 to Metal5, and the top's stages hash
the lane's views. Run 021 built both levels with that flow on a clean checkout of commit 1a497a3
(runs/021-minke-development.rst), as the development run of the release: the lane signed off (SIGNOFF
PASS), the top passed its 28 sign-off checks other than DRC, which was left out, with setup +1.502 ns and
hold +0.051 ns, and runs/signoff.csv holds its figures. The release run itself, `make clean signoff` and
`make views` in one piece, is still to be made. The placement fences of the bus plan are in the flow but
off by default (`PLACEMENT_REGIONS=1` turns them on); trial 3 of them kept every planned bus length to
global routing (doc/plan.rst, Placement regions) and has not been taken to a full run.

## Targets and results

Figures of the top come from run 016, the release build (`make clean signoff` on a clean checkout of
commit 885a8ed, runs/016-minke-release.rst); the lane's from the same run.

| target | specification | measured | run |
|---|---|---|---|
| clock | 90 MHz (11.111 ns) at slow, 1.08 V, 125 C, 0.35 ns setup uncertainty, 5% OCV | lane +1.140 ns; top +1.094 ns func, +2.127 ns shift at slow (sign-off) | run 016 |
| hold | 50 ps at slow and fast (as hold uncertainty) | lane +0.050 ns; top +0.048 ns at fast in both modes, over the 50 ps (sign-off) | run 016 |
| trip latency | at most 18 cycles, constant | 16 on every trip of every run, spread 0 | bench in run 016's sign-off |
| throughput | one set per 90 core cycles | 90 cycles per set, no set lost | bench in run 016's sign-off |
| torque step | one cycle | one cycle (integrator add, pickup compare and supervision in the same register stage) | RTL, 49fba3b |
| outline | 52% utilization, die at most 12,031,000 um2 | 4,340 x 2,772 um (12,030,480 um2); 51.63% (scripts/utilization) | run 016 |
| static IR drop | 3% per rail, 2.5% top and 0.5% lane | lane 0.029%; top 0.40% VDD, 0.44% VSS | run 016 |
| power | (none) | 59.5 mW at typical on the bench's workload (sign-off's power check; SRAMs 17.7 mW, clock 22.1 mW) | run 016 |
| port skew | registers at a port or the lane boundary within 0.3 ns (or 2% of the period) of their mean | lane boundary 0.221 ns from the mean at slow, 0.116 ns at fast; every port group within its limit (scripts/port_skew PASS) | run 016 |
| DRC | the kit's deck on the sealed and filled GDS, no marker | 0 markers: the kit's main and extra rules, lanes, SRAMs and pad cells as black boxes; 955 Pad.fR markers where the kit's bond pad meets its I/O cell are not counted by sign-off; run 011's 66 strap markers gone | run 016 |
| size | about 31,000 cells (estimate) | 47,700 at `DS_TAPS` = 10 (top 26,160, lane 3,590) | run 001 |
| antennas | the kit's rules (part of DRC) | sign-off's antenna check and the kit's deck pass on release 1.0. The project's strict check (a diode counted from the layer that joins it) fails on run 019's GDS, which has release 1.0's diodes, with 260 gates over the ratio of 200 (worst 1002, inside the lanes), so release 1.0 carries this defect. With the lane's own input diodes the strict check passes on the lane and on the top before and after its ECO (run 021) | runs 019, 021 |
| bus plan | every bus over 1 mm kept in the routed chip, no multicycle | not kept: 15 of 23 rows of the revised plan miss (3 on length, 12 on layers); every segment meets setup (worst +1.900 ns); no timing exception on any bus path. With the bus-layer measures 12 of 23 (run 019, after its ECO), and 9 of 23 with the 50 um typing span (run 020, before an ECO) | run 016 |

## What is closed and what is open

Closed:
- The full RTL of both levels at full size, frozen at commit 2a98de0, with the specification
  (doc/plan.rst, doc/interface.rst), the review table (doc/design_review.rst), the integration notes
  (doc/integration.rst) and the bond list (doc/bond_list.csv, written from run 016's layout by
  `scripts/bond_list`, which checks it against the floorplan's pad order).
- The self-checking testbench with its reference model: eleven runs, all passing, among them a run for
  each reset alone in mid-traffic with an access in the first cycle after it (`reset_ports`,
  `ring_resets`, `reset_traffic`); mutants 27 of 30 caught, the 3 survivors traced to why no port can show
  them (runs/007-bench-mutants.rst); 99.4% line and 98.3% branch coverage. CI holds all of it (`make test`).
- Both levels signed off in one `make clean signoff` from an empty build (run 016): `twlane` and `minke`
  SIGNOFF PASS, DRC and LVS included, with the ECO in a single round and no step by hand.
- The top: routed to a sealed and filled GDS with supply straps drawn by the kit's rules (run 011's 66 strap
  markers gone), long nets typed onto Metal3 to Metal5 at global routing, the lanes' clock branches aligned
  with the registers that face them, and an ECO that repairs loads, slews and hold from sign-off's
  parasitics with a margin under each limit.
- The project's checks on run 016: flat timing of both levels PASS (setup +1.094 ns, hold +0.048 ns),
  port skew PASS, scan shift through all four chains PASS (2,006, 2,006, 2,006 and 2,004 flops),
  four-state simulation of the final netlist PASS, utilization PASS (51.63%), the bond list in the
  floorplan's pad order PASS, and the lane's floorplan check PASS (29 items).
- The hand-off views of both levels (`make views`, run 016).
- Antennas at the lane inputs: a diode inside the lane on each non-clock input, joined below the pin's
  layer, and each pin's gate and diffusion areas in the lane's abstract, so that the top's antenna repair
  judges these nets (doc/integration.rst). The lane passes the strict antenna check, also with a 1 mm wire
  on each input's own layer, which the old lane failed at 248 gates, and the top passes it before and
  after its ECO (run 021). The SRAMs' LEFs already carry the gate area of every input.
- Spare cells in both levels, about 1% of each level's logic in clusters over every unit
  (doc/integration.rst, Spare cells, with the steps of a metal-only ECO).
- The top's stages hash the lane's and the SRAMs' views, so a changed lane rebuilds the top (a changed
  lane Liberty reran the top's synthesis once, and then read unchanged).

Open (see signoff/pending, runs/ and doc/plan.rst):
- Release 1.1: `make clean signoff` and `make views` in one piece on a clean checkout of the release
  commit have not been run. Run 021 is its development run, without the top's DRC.
- Bus plan (scripts/bus_plan): release 1.0 (run 016) misses 15 of 23 rows, 3 on length and 12 on layers.
  The layer misses came from the global router, which gives no net at a pad the clock layer range and
  moved typed runs onto Metal2 beside the macros. The route stage's bus-layer measures, the 50 um typing
  span, Metal4 at its full global-routing capacity and Metal2 obstructions in the row-free macro gaps
  answer those causes (runs 019 to 021); run 020 missed 9 rows before an ECO. The length misses need the
  placement fences, which are off in run 021. The revised fences (doc/plan.rst, Placement regions) put
  every cell that a later step adds inside a fence into that fence's group; their trial 3 kept all 23
  planned lengths and every region item of the floorplan check of its day to global routing with +0.58 ns
  of setup (the later check, which also limits each fence's fill to 55%, fails 13 fences there), but has had no detailed
  route, ECO or sign-off. A review of the scheme (doc/design_review.rst, rows C1 to C8) left C4 to C7
  open. Run 021 misses 6 of 23 rows: the 3 on length, and 3 rows through two single nets with 350 and
  534 um on Metal2 in the channel column between the record macros. The global route holds both on
  Metal4 there, with free tracks; the detailed router, which has no layer range per net, moved them one
  track aside (runs/021-minke-development.rst). No flow change answers that yet.
- The placement-region items of `check_floorplan` fail on the top while the fences are off (run 021).
- Release 1.0 carries the strict-antenna defect (see Targets and results) until release 1.1 replaces it.
- Hold at fast is +0.048 ns over the 50 ps hold uncertainty at one endpoint, 4 ps less than run 014's
  +0.052 ns. The ECO pads hold to 0.05 ns on its own estimate, and the routed result fell 2 ps under it.
- The size is 47,700 cells against the estimate of 31,000 (run 001).
- Two behaviours of the frozen RTL that doc/interface.rst states and no test judges against the plan:
  trips keep their value while no set is loaded, so a trip that was set stays set when the samples stop,
  which sits uneasily with the plan's rule that trips must not follow a break in the samples; and a core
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
  sign-off and the project's checks, about three hours outside CI. Without `clean`, a stage
  runs again only when the content of its inputs has changed.
- `make views`: the hand-off views of both levels (doc/integration.rst), after `make signoff`.
- `make twlane-place`, `make minke-final` and the other stages (`make help`); `make minke-eco` for one ECO
  round; `make checks` for the project's own checks; `make picture BLOCK=minke` for the layout picture.
- The route stage's bus-layer measures (doc/plan.rst, Long buses) are on by default from commit 4cacdc5;
  `BUS_LAYERS=0` turns them off. The placement fences are off by default; `PLACEMENT_REGIONS=1` turns
  them on. Release 1.0 is built from its own commit, 885a8ed, with the flow of that commit.
- `TOP_SIGNOFF_ARGS` and `LANE_SIGNOFF_ARGS` pass extra arguments to the two sign-off runs of `make
  signoff`, for a development run that leaves checks out or records its figures; a release run gives
  neither.
- `scripts/antenna_strict GDS TOPCELL` runs the kit's antenna rules with each diode counted from the layer
  that joins it, which sign-off does not do (over an hour on the top). `make signoff` and `make checks` run
  it on both levels.
- `scripts/bond_list` writes the bond list from a final layout and checks it against the floorplan's pad
  order.

The figures above come from the runs and commits that each row names: release 1.0's from run 016
(commit 885a8ed), and those of the release 1.1 flow from run 021 (commit 1a497a3). The commits after
1a497a3 add the revised placement fences with their switch off (85efd13, 2e4b7a9), the review of that
scheme and the documents. With the switch off, the top's stages of commit e2ac26f (the flow of b668b53) rebuilt at eight
threads from run 021's lane up to the clock tree gave the same 3_place.odb and 4_cts.odb as run 021
(equal checksums). The route stage and the ECO of those commits differ from run 021's only by the
legalization wrapper, which does nothing without fences, and were not rebuilt.
