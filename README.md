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

Run 019 repeated `make signoff` on a clean checkout of commit 4cacdc5 with the route stage's bus-layer
measures on (runs/019-minke-bus-layers-signoff.rst). The lane signed off. The top passed 29 of its 30
sign-off checks, DRC and LVS among them, and failed the record check, because its wire length is 2.3% over
the figure that runs/signoff.csv held from run 011. The file now holds run 019's figure, and run 019 is
not a release.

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
| antennas | the kit's rules (part of DRC) | sign-off's antenna check and the kit's deck pass; the project's strict check (a diode counted from the layer that joins it) finds 260 gates over the ratio of 200 (worst 1002), 254 of them inside the lanes; run 016 was not checked and has the same diodes | run 019 |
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

Open (see signoff/pending, runs/ and doc/plan.rst):
- Bus plan (scripts/bus_plan, run 016): 15 of 23 rows miss. The placement fences of the revised plan
  broke legalization and left 159 setup endpoints failing after the tree (run 013), so the release build
  leaves them off and the strip units sit where global placement puts them. Most layer misses come from
  the global router: it gives no net at a pad the clock layer range, and it moves runs beside the macros
  onto Metal2 whatever the range. The route stage's switch `BUS_LAYERS=1` answers both and brought the
  misses to 11 of 23 (runs 017 and 018), but it has had no ECO and no sign-off, so the release leaves it off.
- Bus plan with the bus-layer measures (run 019): 12 of 23 rows miss, 3 on length and 9 on one net each
  with more than 50 um off Metal3 to Metal5. Four of the worst that we read span less than the 150 um from
  which the flow typed a net. With a 50 um span (run 020, commit 9b6de6f) 9 rows miss and none has more than 2% of its
  wire off its layers, but that layout has had no ECO or sign-off.
- Strict antennas (scripts/antenna_strict, run 019): 260 gates over the kit's ratio of 200 when a diode
  counts only from the layer that joins it, 254 of them inside the lanes, behind lane inputs whose diodes
  the top places beside the pins. Sign-off's antenna check cannot judge the lanes' inputs (their abstract
  has no gate areas), and the kit's deck counts any diode on the finished net, so both pass. The fix, a
  diode inside the lane at each input, has not been built. Release 1.0 has the same diodes and was not
  checked.
- Sign-off of run 019's top: every check but the record passed (wire length 2.3% over the recorded
  figure); the next full sign-off reads the renewed figure.
- The placement-region items of `check_floorplan` fail on the top (28 items), since the fences are off.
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
- The route stage's bus-layer measures (doc/plan.rst, Long buses) are on by default from commit 4cacdc5.
  `BUS_LAYERS=0` in the environment or on make's command line turns them off and gives the flow of
  release 1.0.
- `scripts/antenna_strict GDS TOPCELL` runs the kit's antenna rules with each diode counted from the layer
  that joins it, which sign-off does not do (over an hour on the top). `make signoff` and `make checks` run
  it on both levels.
- `scripts/bond_list` writes the bond list from a final layout and checks it against the floorplan's pad
  order.

The figures above come from the runs and commits that each row names. Commits after 885a8ed change the
bus-plan check and the documents, add the switch `BUS_LAYERS` (on by default from 4cacdc5, run 019), add
the strict antenna check (f048a59) and, with the switch on, type long nets from a span of 50 um
(9b6de6f, run 020). With the switch off, the route stage and finish of commit 382b0ae, run from run 016's
clock tree at eight threads, gave the same final netlist and DEF as run 016 (equal checksums). No full
`make signoff` has been run on the commits after 4cacdc5, and the next one builds a different top layout.
