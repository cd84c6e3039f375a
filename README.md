# Minke-TWR

Minke-TWR is the protection front end of one line terminal of a transmission-line relay: a standalone
IHP SG13G2 chip at 90 MHz that takes three phase voltages and three phase currents at 1 MSa/s, runs six
traveling-wave lanes and an incremental-quantity path with a directional element, and drives seven trips
at a constant latency of 16 core cycles. It keeps two 2,048-set records around each arrival for
double-ended fault location, reads them out over a 16-bit port, and is set up over a serial register ring.
The traveling-wave lane is hardened once as `twlane` and placed six times in the top level `minke`, with
eight SRAMs and an 80-pad ring.

![The routed top (run 010): records row at the bottom, lane array west of the channel, history row along the north edge](runs/pictures/minke_run010.png)

The chip is **not signed off**. The lane `twlane` is signed off (SIGNOFF PASS, rerun on the frozen RTL).
The top `minke` is routed to a sealed and filled GDS, and its sign-off passes every check of timing in
both modes at every corner, LVS, IR drop and the testbench's checks on the netlist; what stays open is
listed below and in `signoff/pending`. RTL freeze is at commit 2a98de0 (doc/plan.rst, "RTL freeze").

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | 90 MHz (11.111 ns) at slow, 1.08 V, 125 C, 0.35 ns setup uncertainty, 5% OCV | lane +1.14 ns signed off; top +1.079 ns func, +2.080 ns shift (slow, after extraction) | run 003 (lane), run 012 |
| hold | 50 ps at slow and fast | lane +0.050 ns signed off; top +0.064 ns func, +0.054 ns shift (fast) | run 003 (lane), run 012 |
| trip latency | at most 18 cycles, constant | 16 on every trip of every run, spread 0 | bench, 2a98de0 |
| throughput | one set per 90 core cycles | 90 cycles per set, no set lost | bench workload, 2a98de0 |
| torque step | one cycle | one cycle (integrator add, pickup compare and supervision in the same register stage) | RTL, 49fba3b |
| utilization | 52% | top 51.63% routed (scripts/utilization); lane 62.3% | run 010 |
| static IR drop | 3% per rail, 2.5% top and 0.5% lane | lane 0.029%; top 0.41% VDD, 0.45% VSS: at most 0.48% in all | run 003 (lane), run 011 |
| power | (none) | 59.3 mW on the workload at typical, six lanes at 2.94 mW each included | run 011 |
| size | about 31,000 cells (estimate) | 47,700 at `DS_TAPS` = 10 (top 26,160, lane 3,590) | run 001 |
| bus plan | every bus over 1 mm kept in the routed chip, no multicycle | not kept: 9 of 9 buses miss on length or layers (doc/plan.rst); no multicycle exception, functional timing met | run 010 |

## What is closed and what is open

Closed:
- The full RTL of both levels at full size, frozen at commit 2a98de0; the specification (doc/plan.rst,
  doc/interface.rst), the review table (doc/design_review.rst) and the integration notes.
- The self-checking top-level testbench with its reference model: ten runs, all passing; mutants 27 of
  30 caught (19 of 20 in control logic) on the frozen RTL; 99.4% line and 98.3% branch coverage when
  last measured (run 007), and the coverage check passes on the frozen RTL. `make test`, which CI runs,
  holds bench, coverage and mutants from RTL freeze on.
- The lane `twlane`: SIGNOFF PASS with every check, on the frozen RTL (the lane's RTL and GDS have not
  changed since run 003).
- The top, built by `make minke-final` and mended by `make minke-eco`: rows cut under every macro, ties
  at their loads, test controls buffered, four scan chains of 2,006 flops stitched through the lanes,
  clock trees within the fanout limit with leaf buffers beside far sinks, hold repaired one corner and
  one mode at a time, lane-to-lane nets buffered, antenna repair, seal ring and fill (own Metal1 to
  Metal5, Activ and GatPoly fill in tiles, the kit's top-metal fill).
- Sign-off of the top after the ECO (runs 011 and 012): setup and hold in both modes at every corner,
  clocks (tree, slew and port skew), routing, antennas, LVS, IR drop, power, equivalence with the
  synthesised netlist and the RTL, gate-level simulation, crossings, structure, constraints and
  exceptions, bench, coverage and mutants all pass; so do the density rules of the DRC deck.
- The own checks on the routed top: four-state simulation of the final netlist (xcheck PASS, no control
  output unknown), scan shift through every chain of the final netlist (PASS), utilization (PASS),
  flat timing of both levels' netlists and parasitics (PASS: worst setup +1.079 ns func slow, worst
  hold +0.054 ns shift fast, run 011).

Open (see signoff/pending, runs/ and doc/plan.rst):
- Three output pins over their load at the slow corner after the ECO (run 012, `signoff/pending`): two
  placement buffers in the record strip (344 and 342 fF) and one set register (301 fF), against 300 fF.
- DRC (run 011, `signoff/pending`): 66 markers, all on the supply straps that join the VDD and VSS pads
  to the core ring (`flow/minke/pad_straps.tcl`): TopMetal1 and TopMetal2 straps wider than 30 um with no
  slits, TopMetal spacing, and TopVia2 size and spacing. Density (metal, Activ, GatPoly), the front-end,
  well and lower-metal rules pass.
- Bus plan: the routed chip does not keep the frozen plan (run 010, doc/plan.rst "The routed chip against
  the plan"): placement pulls `smp_rx`, `set_cdc` and the stations towards the logic, the set bus cannot be
  1.6 mm on this floorplan, and the router gives no layer range per net.
- Port skew at the lane boundary (scripts/port_skew): the lanes' registers are clocked up to 0.8 ns
  before the top's registers that face them (spread 1.22 ns at slow against 0.3 ns from the mean); setup
  and hold across the boundary are met.
- The size is 47,700 cells against the estimate of 31,000 (run 001).
- `make signoff` as a whole (an empty build through both levels, the ECO and every check) has not been
  run in one piece; its steps were run one by one for runs 010 and 011.

## Using it

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys, Verilator, Icarus Verilog, OpenROAD and KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`.
`build/` holds every result and is never committed.

Test command (CI runs it through `.ci/run`):

    make test

It runs `signoff run signoff/minke.toml --only lock,design,bench,coverage,mutants`. Other targets: `make
twlane-place`, `make minke-final` and the other stages (`make help`), `make minke-eco` for the last
repairs on the routed top, `make checks` for the project's own checks, `make picture BLOCK=minke` for the
layout picture, and `make signoff`, which rebuilds both levels from an empty build to GDS, runs the ECO and
signs both levels off (hours, outside CI).

The figures above come from the commits and runs that each row names; the top's sign-off figures come
from runs 011 and 012 (the ECO on run 010, in two rounds; RTL 2a98de0), recorded in runs/.
