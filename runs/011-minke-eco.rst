011 and 012: the ECO on run 010, in two rounds
==============================================

The last misses of run 010 were mended on its routed database by ``make minke-eco`` (``flow/minke/eco.tcl``,
flow of commit 2b17666 for round one and of the commit that adds this record for round two), from
sign-off's extracted parasitics, in shift's constraints at the slow and fast corners together (in shift
every clock is clk, so the two corners load without the readout clock's mix of latencies):

* Round one (run 011, variant ``eco``, from run 010's parasitics): repair_design found 12 slew, 24 load
  and 4 fanout misses and inserted 24 buffers and resized 4 cells. 38 delay cells went in front of hold
  endpoints, only new and resized cells were legalized, and 138 nets were routed again to 0 violations.
  Report, GDS, seal ring and fill followed (``6_final_sealed.gds``).
* Round two (run 012, variant ``eco2``, from run 011's parasitics, with the antenna loop that round one
  lacked): 11 load misses, 2 buffers and 1 resized cell, no delay cell, 6 nets routed again, 3 diodes for
  the 3 antenna misses of run 011, 0 violations and 0 antenna violations after.

Sign-off of run 011, every check (``signoff run signoff/minke.toml -D
results=build/minke/results/ihp-sg13g2/minke/eco --record``)::

    PASS  lock design size bench placement structure crossings parasitics grid corners coverage
          constrained sdc exceptions macros power ir mutants
    PASS  equiv slack clocks routing gatesim rtl lvs, but for the rows of signoff/pending of run 006,
          which nothing fails any more
    FAIL  antenna      3 nets break an antenna rule: scan_in_core[2] on Metal3 at wire16208/A (ratio
                       953.87, at most 200.00), u_core/lane_read_data[91] on Metal3 at wire16207/A (447.30),
                       u_core/u_iq_path.u_history/net16185 on Metal3 at _1133_/A2 (321.33)
    OPEN  electrical   4 pins over capacitance at slow, worst wire16190/X 362.4 fF, then
                       u_core/u_rec_capture/place11316/X 343.7 fF (at most 300)
    OPEN  drc          66 markers on the supply straps at the pads: Slt.c.TM1 3, Slt.c.TM2 4 (TopMetal
                       wider than 30 um without slits), TM1.b 1, TM2.bR 3, TV2.a 18, TV2.b 37; the
                       lanes are black boxes to the top's DRC (they pass in their own run)
    FAIL  levels       the pending row of run 006, which nothing fails any more
    PASS  goals        trip latency 16, spread 0, 90 cycles per set, no set lost
    IR drop 0.41% VDD and 0.45% VSS (at most 2.5%); power 59.347 mW; figures written to runs/signoff.csv
    SIGNOFF FAIL minke: 19 passed; failed only on run 006's stale pending rows and the antenna misses above

Sign-off of run 012, every check but drc, bench, coverage, mutants, goals, faults and record, which round
two does not touch or which run 011 ran (``-D results=build/minke/results/ihp-sg13g2/minke/eco2``)::

    PASS  lock design size structure placement crossings antenna grid parasitics corners macros
          constrained exceptions sdc
    PASS  equiv slack clocks, but for the rows of signoff/pending of run 006
    OPEN  electrical   3 pins over capacitance at slow: u_core/u_rec_capture/place11316/X 343.7 fF,
                       u_core/u_rec_capture/place11320/X 341.7 fF, u_core/u_set_cdc/set_data[82]/Q
                       301.3 fF (at most 300)

    setup  func +1.079 slow, +2.255 typical, +2.397 fast; shift +2.080 slow, +5.125 typical, +6.582 fast
    hold   func +0.317 slow, +0.174 typical, +0.064 fast; shift +0.311 slow, +0.157 typical, +0.054 fast

This partial run was stopped in LVS to give its cores to the full sign-off of run 012's database
(``signoff run signoff/minke.toml -D results=build/minke/results/ihp-sg13g2/minke/eco2 --record``), whose
first 25 checks gave the same lines, with equiv, antenna, slack and clocks passing outright under the
new ``signoff/pending``.

Flat timing of both levels' final netlists and sign-off's parasitics of run 011 (``scripts/flat_timing
--top build/signoff/minke-011``), six lanes each with its own SPEF::

    FLAT_TIMING func slow setup 1.079 ns from u_core/u_rec_capture/u_macro1/u_macro/A_DOUT[37]
                to u_core/u_rec_capture/read_word_q[229]/D
    FLAT_TIMING func fast hold 0.064 ns from u_core/u_set_lane_station.q[1]/Q
                to u_core/u_iq_path.u_history/g_pair[0].g_macro[0].station_data[28]/SCD
    FLAT_TIMING shift slow setup 2.080 ns from clk to rd_clk
    FLAT_TIMING shift fast hold 0.054 ns from u_core/u_rec_readout/load_toggle_q/Q
                to u_core/u_rec_readout/load_seen_q/D
    FLAT_TIMING PASS: worst setup 1.079 ns (func, slow), worst hold 0.054 ns (shift, fast)

The scan shift and four-state simulations of run 011's final netlist, with the lane's::

    SCAN_SHIFT PASS: 4 chains shift, lengths 2006 2006 2006 2004, 8022 of 8022 scan flops
    XCHECK PASS: 0 of 14 control outputs unknown from 0.5 to 200.0 us (netlist)
