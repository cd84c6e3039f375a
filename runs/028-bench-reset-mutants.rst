028: two reset faults of the loop registers and the bench's answer
==================================================================

Two one-line faults in ``rtl/iq_registers.sv``, both seen at the ports of ``minke`` as register reads,
passed all twelve runs of the bench of commit 3b2e77c:

* line 75, ``loop_r <= '0;`` removed: LOOP_R keeps its value through a core reset;
* line 133, ``loop_status <= '0;`` made ``loop_status <= '1;``: LOOP_STATUS reads 0xFFFF after a core
  reset until the first decimated sample.

No run read LOOP_R after a core reset that followed a write to it, and no run read LOOP_STATUS between a
core reset and the first decimated sample after it. The specification gives both reset values (0 and 0,
doc/interface.rst, Registers) and says that every register holds its reset value after ``rst_n``
rises (doc/interface.rst, Resets).

The bench of commit 3ba6263 adds the reads to the run ``test=ring_resets``, with no new run: before the
run's last core reset, which comes while no set arrives, it writes all eight loop settings (0x20 to 0x27)
away from their reset values and reads them back; after the release it reads the eight settings,
LOOP_STATUS and HIST_COUNT against the model. With no set after the reset, no decimated sample can
change LOOP_STATUS before it is read. No RTL changed.

Each fault is a patch in ``tests/cases`` (``mutant_loop_r_reset.patch``, ``mutant_loop_status_reset.patch``),
applied to a copy of the sources and run under ``signoff run signoff/minke.toml --only design,bench``:

.. list-table::
   :header-rows: 1

   * - fault
     - bench of 3b2e77c
     - bench of 3ba6263
   * - LOOP_R not reset
     - all 12 runs pass
     - ``test=ring_resets`` fails: register 20 reads 0123, model expects 0000
   * - LOOP_STATUS reset to all ones
     - all 12 runs pass
     - ``test=ring_resets`` fails: register 28 reads ffff, model expects 0000 (bits c0ff known)

Without a fault, the bench of 3ba6263 passes all twelve runs (17 of 17 items, 18 s). ``make
mutant-cases`` repeats the two fault runs and fails unless each patch makes the run that it names fail;
CI runs it. It was seen to fail on a patch that changes only a comment of ``rtl/iq_registers.sv``
(``NOT caught by run test=ring_resets``, exit status 2).

Sign-off's own mutant draw was not run for this record; the release run that follows it runs the whole
``mutants`` check with this bench.
