007: mutants and coverage of the top testbench
==============================================

The first mutant run of the top testbench (commit 516568c) caught 21 of the 30 drawn mutants (one more
proved equivalent), against a bar of 26, and 16 of 20 in control logic::

    FAIL  mutants      1 of 2 items passed, 545 s
            fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)

The survivors sat where no run looked: settings that were written but never read back, read-only
registers that were never written, record 1 never read out, a record never freed after its readout, lane
status after a reset with the sample bus quiet, stamps of a flat peak (zero interpolation denominator),
and the distance element at its edge. The bench gained those checks, with no new run, and the draw is now
caught at 27 of 30 and 19 of 20 (commit 37c3cd2)::

    PASS  mutants      2 of 2 items passed, 516 s

Coverage rose from 97.8% of lines and 96.4% of branches to 99.4% and 98.3%.

Covering the saturation of the sample side's dropped-set count showed a fault in the RTL: it counted
dropped partial sets in eight bits between two complete sets, so a burst of framed words read 0x0103 in
SETS_DROPPED where 0x0117 partial sets had been dropped. The framing run now sends that burst, failed on
the old RTL as shown above, and passes on the corrected 16-bit count.

Survivors of the default draw, none of which a functional run can see:

* ``twlane_regs`` read data during a write: the ring loads read data only for reads.
* ``reg_hub``'s copy of the ring reset never reset: the ring reset clears the request at the same
  instant, so the branch that the copy guards (``reg_hub.sv`` line 149) cannot be reached. This is
  redundant logic and is listed as a weakness.
* ``rec_readout``'s ``load_seen_q`` never reset: it copies another register every cycle, and all that
  reads it is held in reset meanwhile.
* ``iq_history``'s ``read_countdown[2]`` stuck at 0: the count runs 11, 10, 9, 8, 3, 2, 1, so each set's
  history read moves from cycle 14 to cycle 10. On sets that do not decimate it reads the same entry. On
  a decimating set it reads entry P in place of P + 1, but every one of the 49 loaded sets before the next
  decimating set reads P + 1 again, and a restart resets the pointer and masks the loops, so no output
  uses the early read.

The later bench with the run ``reset_ports`` (eleven runs) was traced against each of the four, and none
changes anything at a port, so they stay listed as survivors. The mutants check passes with 27 of 30
caught (19 of 20 in control logic).

Not covered: the torque integral's saturation (about 140 samples of full-scale torque), counter
saturations that need seconds of traffic, ``reg_hub``'s unreachable branch and unused state codes, and the
reset synchronizers' test bypass, since the functional bench holds ``test_mode`` at 0.

The ten runs took 27 s one after another on a lightly loaded machine and 45 to 48 s at a load of 16 to
18, over the 40 s that the bench check asks for. Sign-off notes it and passes.
