# Minke-TWR

Minke-TWR is the protection front end of one line terminal of a transmission-line relay: a standalone
IHP SG13G2 chip at 90 MHz that takes three phase voltages and three phase currents at 1 MSa/s, runs six
traveling-wave lanes and an incremental-quantity path with a directional element, and drives seven trips
at a constant latency of 16 core cycles. It keeps two 2,048-set records around each arrival for
double-ended fault location, reads them out over a 16-bit port, and is set up over a serial register ring.
The traveling-wave lane is hardened once as `twlane` and placed six times in the top level `minke`, with
eight SRAMs and an 80-pad ring.

![The routed top (run 006): records row at the bottom, lane array, history row along the north edge](runs/pictures/minke_routed.png)

The chip is **not signed off**. The lane `twlane` is signed off (SIGNOFF PASS, run 003). The top `minke`
is routed to GDS with functional timing met at every corner, and its first sign-off run fails (run 006):
six supply shorts under the lower lane row, shift-mode hold, pad and clock slew, and DRC and LVS not
finished.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | 90 MHz (11.111 ns) at slow, 1.08 V, 125 C, 0.35 ns setup uncertainty, 5% OCV | lane +1.14 ns signed off; top +0.220 ns in func after extraction, -0.203 ns in shift | run 003 (37c3cd2), run 006 (f39ecfa) |
| hold | 50 ps at slow and fast | lane +0.050 ns signed off; top +0.030 ns in func (fast), -3.388 ns in shift (slow) | run 003 (37c3cd2), run 006 (f39ecfa) |
| trip latency | at most 18 cycles, constant | 16 on every trip of every run, spread 0 | bench, 37c3cd2 |
| throughput | one set per 90 core cycles | 90 cycles per set, no set lost | bench workload, 37c3cd2 |
| torque step | one cycle | one cycle (integrator add, pickup compare and supervision in the same register stage) | RTL, 49fba3b |
| utilization | 52% | top 51.7% routed; lane 62.3% | runs 006, 003 |
| static IR drop | 3% per rail, 2.5% top and 0.5% lane | lane 0.029%, top 0.47%: 0.50% in all | runs 003, 006 |
| power | (none) | 58.5 mW on the workload at typical | run 006 |
| size | about 31,000 cells (estimate) | 47,700 at `DS_TAPS` = 10 (top 26,160, lane 3,590) | run 001 |
| bus plan | every bus over 1 mm kept in the routed chip, no multicycle | not judged yet; no multicycle exception in either SDC | |

## What is closed and what is open

Closed:
- The full RTL of both levels at full size, the specification (doc/plan.rst, doc/interface.rst), the
  review table (doc/design_review.rst) and the integration notes.
- The self-checking top-level testbench with its reference model: ten runs, all passing under
  `signoff run signoff/minke.toml --only lock,design,bench,mutants`, with 27 of 30 mutants caught (19 of
  20 in control logic), 99.4% line and 98.3% branch coverage.
- Constraints by mode for both levels, the flow of both levels, the pad ring in the board's bond order,
  the floorplan, grid, macro and pin placement by query.
- The lane `twlane`: routed to GDS, SIGNOFF PASS with every check (run 003, commit 37c3cd2).
- The top routed to GDS with no router violation, no overflow and no antenna fault; functional setup
  and hold met at every corner, IR drop 0.47% (run 006).

Open (see signoff/pending and runs/):
- The top's sign-off (run 006, every miss in signoff/pending): six Metal1 supply shorts across the lower
  lane row, shift-mode hold and setup, pad and SRAM-pin slew and pad loads, clock slew at one reset
  synchronizer, a netlist one RTL commit behind (gatesim and rtl), DRC and LVS not finished, and Activ and
  GatPoly fill missing from the sealed GDS. The route stage of run 006 was run as separate flow steps and
  is not yet the Makefile's `minke-route`.
- Bus plan, flat timing, port skew and scan shift have not been judged on the routed top.
- The size is 47,700 cells against the estimate of 31,000 (run 001).
- The own checks that need a routed top (scan shift, flat timing, port skew, bus plan) have run only on
  placed or partial databases.

## Using it

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys, Verilator, Icarus Verilog, OpenROAD and KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`.
`build/` holds every result and is never committed.

Test command (CI runs it through `.ci/run`):

    make test

It runs `signoff run signoff/minke.toml --only lock,design,bench,mutants`. Other targets: `make
twlane-place`, `make minke-place` and the other stages (`make help`), `make checks` for the project's own
checks, and `make signoff`, which rebuilds both levels from an empty build to GDS and signs them off
(hours, outside CI).

The figures above come from the commits and runs that each row names; the latest commit is the one that
adds run 006.
