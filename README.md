# Minke-TWR

Minke-TWR is the protection front end of one line terminal of a transmission-line relay: a standalone
IHP SG13G2 chip at 90 MHz that takes three phase voltages and three phase currents at 1 MSa/s, runs six
traveling-wave lanes and an incremental-quantity path with a directional element, and drives seven trips
at a constant latency of 16 core cycles. It keeps two 2,048-set records around each arrival for
double-ended fault location, reads them out over a 16-bit port, and is set up over a serial register ring.
The traveling-wave lane is hardened once as `twlane` and placed six times in the top level `minke`, with
eight SRAMs and an 80-pad ring.

![The routed top after the ECO (run 014): records row at the bottom, lane array west of the channel, history row along the north edge](runs/pictures/minke_run014.png)

Release 1.0 is built from commit 7297262 (run 014, with the route stage's SDC copy of commit f712aea and
the ECO's SRAM-input rule of commit 23d63ec in its second round). The lane `twlane` is signed off (SIGNOFF PASS). The top `minke` is **not yet
signed off**: the sign-off run of the release database had passed every check but DRC, whose last deck was
still running when this was written, so the verdict of that run is open.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | 90 MHz (11.111 ns) at slow, 1.08 V, 125 C, 0.35 ns setup uncertainty, 5% OCV | lane +1.14 ns signed off; top +1.092 ns func, +2.126 ns shift at slow (sign-off) | run 003 (lane), run 014 |
| hold | 50 ps at slow and fast | lane +0.050 ns signed off; top +0.076 ns func, +0.052 ns shift at fast (sign-off) | run 003 (lane), run 014 |
| trip latency | at most 18 cycles, constant | 16 on every trip of every run, spread 0 | bench in run 014's sign-off, 2a98de0 |
| throughput | one set per 90 core cycles | 90 cycles per set, no set lost | bench in run 014's sign-off |
| torque step | one cycle | one cycle (integrator add, pickup compare and supervision in the same register stage) | RTL, 49fba3b |
| outline | 52% utilization, die at most 12,031,000 um2 | 4,340 x 2,772 um (12,030,480 um2); 51.63% (scripts/utilization) | run 014 |
| static IR drop | 3% per rail, 2.5% top and 0.5% lane | lane 0.029%; top 0.40% VDD, 0.44% VSS | run 003 (lane), run 014 |
| power | (none) | passes sign-off's power check on the workload at typical (the figure is written by a recorded run, which was not made) | run 014 |
| port skew | registers at a port or the lane boundary within 0.3 ns (or 2% of the period) of their mean | lane boundary 0.209 ns from the mean at slow, 0.121 ns at fast (scripts/port_skew PASS) | run 014 |
| DRC | the kit's deck on the sealed and filled GDS | the decks that ended show no marker on the supply straps (run 011: 66); front end, wells, density and four extra decks clean; the maximal deck finds 456 minimum-area marks inside the lanes, which sign-off read as black boxes in run 011, and the back-end deck marks Pad.fR on each of the 80 pads; one deck and the verdict are open | run 014 |
| size | about 31,000 cells (estimate) | 47,700 at `DS_TAPS` = 10 (top 26,160, lane 3,590) | run 001 |
| bus plan | every bus over 1 mm kept in the routed chip, no multicycle | not kept: 15 of 23 rows of the revised plan miss (3 on length, 12 on layers); no timing exception on any bus path | run 014 |

## What is closed and what is open

Closed:
- The full RTL of both levels at full size, frozen at commit 2a98de0, with the specification
  (doc/plan.rst, doc/interface.rst), the review table (doc/design_review.rst), the integration notes
  (doc/integration.rst) and the bond list (doc/bond_list.csv, written from run 014's layout by
  `scripts/bond_list`, which checks it against the floorplan's pad order).
- The self-checking testbench with its reference model: eleven runs, all passing, among them a run for
  each reset alone in mid-traffic with an access in the first cycle after it (`reset_ports`,
  `ring_resets`, `reset_traffic`); mutants 27 of 30 caught, the 3 survivors traced to why no port can show
  them (runs/007-bench-mutants.rst); 99.4% line and 98.3% branch coverage. CI holds all of it (`make test`).
- The lane `twlane`: SIGNOFF PASS with every check, rebuilt from an empty build in run 014.
- The top: routed to a sealed and filled GDS with supply straps drawn by the kit's rules, long nets typed
  onto Metal3 to Metal5 at global routing, the lanes' clock branches aligned with the registers that face
  them, and an ECO that resizes drivers near their load limit, buffers SRAM inputs with slow slews and
  pads hold, all from sign-off's parasitics.
- Sign-off of the top (run 014, ECO round two): design, size, bench, structure, placement, crossings,
  equivalence with the synthesised netlist and the RTL, antenna, grid, parasitics, electrical (19 of 19,
  the three load misses of run 012 and the ECO's own gone), slack in both modes at every corner, corners,
  coverage, constraints, exceptions, clocks, routing, gate-level simulation, macros, power, IR drop,
  mutants and LVS all pass. DRC had not ended (see the table).
- The project's checks on run 014: port skew PASS, scan shift through all four chains PASS (2,006, 2,006,
  2,006 and 2,004 flops), four-state simulation of the final netlist PASS, utilization PASS (51.63%),
  the bond list in the floorplan's pad order (PASS). Flat timing (scripts/flat_timing) follows the
  sign-off run and had not run on run 014.

Open (see signoff/pending, runs/ and doc/plan.rst):
- Bus plan (scripts/bus_plan, run 014): 15 of 23 rows miss. The placement fences of the revised plan
  broke legalization and left 159 setup endpoints failing after the tree (run 013), so the release build
  leaves them off and the strip units sit where global placement puts them. Nets under 150 um keep Metal2,
  since typing them at 50 um overflowed global routing. Three placements have missed this target.
- The placement-region items of `check_floorplan` fail on the top for the same reason (28 items).
- The ECO needed two rounds in run 014. The first round's own buffers and diodes made two new load misses
  and two SRAM address slews, which the second round mended with the SRAM-input rule now in the ECO.
- `make signoff` from an empty build (run 015, commit f712aea) ran in one piece through both levels, the
  top's flow and one ECO round, and matched run 014's first round, whose electrical misses the second
  round mended. A one-piece run with the ECO's SRAM-input rule has not been made, and run 015 was stopped
  in DRC for memory.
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

It runs `signoff run signoff/minke.toml --only lock,design,bench,coverage,mutants`. Other targets: `make
twlane-place`, `make minke-final` and the other stages (`make help`), `make minke-eco` for the last
repairs on the routed top (a second round takes `ECO_ODB`, `ECO_SPEF_DIR` and `ECO_VARIANT=eco2`), `make
checks` for the project's own checks, `make picture BLOCK=minke` for the layout picture, `make signoff`,
which rebuilds both levels from an empty build to GDS, runs the ECO and signs both levels off (about two
hours, outside CI), and `make views` for the hand-off views (doc/integration.rst). `scripts/bond_list`
writes the bond list from a final layout and checks it against the floorplan's pad order.

The figures above come from the runs and commits that each row names. The top's come from run 014
(runs/014-minke-release.rst), the release build.
