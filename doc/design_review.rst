Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the
requirements and the plan. Each finding below comes with the case that fails, and was fixed in the plan
before the RTL was written. A second reading of the plan against the requirements added S1 to S5. The
last column names the testbench run (``+test=NAME``) or the flow run that shows the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Loops enter the torque step on consecutive cycles, AG at 10 to CA at 15, but the first table put the
       steps in cycles 10 to 14 and the trip register at 16, so CA tripped at 17 and the spread was 1.
     - high
     - Torque steps in cycles 10 to 15, trip combine in front of the trip register at 16.
     - ``loop_ca``, ``loop_all``: L measured on every trip
   * - R2
     - With ``rd_ready`` behind a two-stage synchronizer the chip sends up to three beats after ready falls.
       Under valid-and-ready rules the host drops them and every later word shifts.
     - high
     - Every ``rd_clk`` edge with ``rd_valid`` is a transfer; ready only asks for a pause, with at most 3
       further beats and a restart within 3 cycles.
     - ``readout``
   * - R3
     - After a reset the filters see a step that looks like a traveling wave, and the history holds stale
       words for 400 decimated samples, so trips can follow a reset or a sample-clock stop.
     - high
     - Good sets counted since a break; trip 6, arrivals and the record trigger masked until the filters
       are full, trips 0 to 5 until the history is valid; masks at fixed stages.
     - ``reset_traffic``
   * - R4
     - A ring reset clears the ring end of the request pair while the core runs on, so a cleared toggle
       reads as a new request and makes a stray write; a core reset mid-access repeats a request.
     - high
     - Each reset synchronized into the other domain to clear that end; a request only with both ends
       idle; a started register-bus access completes whole.
     - ``ring_resets``
   * - R5
     - The polarity check needs the partner lane of the other group, and both lanes register their ports,
       so the check takes three cycles, not one, and the groups sat 1.7 mm apart.
     - medium
     - Lane counted as 8 cycles; lanes as a 3 x 2 array with partners stacked.
     - latency check in every run; top floorplan
   * - R6
     - A 4,320 um die left 10 um beside the pad ring for a core ring that needs about 17 um, and no room
       for the fillers beside supply pads.
     - medium
     - Die 4,340 um wide with 20 um of fillers; core 20 um inside the pad ring.
     - top floorplan and the CI floorplan check
   * - R7
     - The 512x64 pins lie on the bottom edge in R0, so at the north edge a flipped macro faces the pad ring.
     - medium
     - R0, MY for mirrored partners.
     - CI floorplan check (orientation, pin sides)
   * - R8
     - The unit estimates summed to 15,000 top cells, not 14,000, and the loop multipliers were left out.
     - medium
     - Top estimate 17,100 and chip 33,900 at 16 taps; ``DS_TAPS`` set by the first synthesis.
     - first synthesis (runs/)
   * - R9
     - The history buses, the time bus and the sample word, all over 1 mm, were missing from the bus plan.
     - medium
     - Rows added with stations and cycles.
     - bus plan held to the routed chip
   * - R10
     - The increment was corrected from every PPS interval, so a missing PPS halved it and a spurious one
       tripled it; the sample index wrapped with no PPS.
     - medium
     - Nominal increment from reset, acceptance within 200 ppm, rollover with PPS-lost otherwise.
     - ``pps``
   * - R11
     - With ping-pong records, a record being read out becomes the live pre-trigger buffer after a second
       arrival and is overwritten during the read.
     - medium
     - A record is held until freed; the writer takes only a free record; an arrival with none free is
       counted as lost.
     - ``records``
   * - S1
     - After a reset under load, decimated sample 1 takes di/dt against a zero current, up to 64 times the
       normal reactive drop. Sample 401 subtracts it, its write opens the loop mask, and the held decision
       can reach the trip register on the next set; the integrals also keep torque summed against invalid
       history.
     - high
     - Decimator, history count and previous currents restart at a break; integrals and decisions held at
       zero while masked; the mask opens with sample 402.
     - ``reset_traffic``
   * - S2
     - The first PPS after reset arrives 0.4 s out of phase, outside the window, is rejected, and the
       counter rolls over each second at the same wrong phase, so PPS-lost never clears.
     - medium
     - The interval is measured between received edges by a counter that rollover does not restart; a
       valid interval accepts the edge and loads the phase.
     - ``pps``
   * - S3
     - A record freed 20 sets before an arrival holds 236 pre-trigger words of the previous fault, read out
       as valid; after reset they are uninitialized.
     - medium
     - Every free record runs its pre-trigger continuously and counts its valid words, reported with the
       record.
     - ``records``
   * - S4
     - The history holds replica currents already scaled by R and L. A write of new R and L under steady
       load compares new replicas with old ones for a power cycle, as large as the load drop.
     - medium
     - A write that changes R, L or K0 is a loop break.
     - ``loop_all``
   * - S5
     - A free during the readout of that record stops the transfer, which the host cannot tell from a
       pause; it then takes the next record's words as the missing beats.
     - medium
     - The free stays pending until the last beat and shows in REC_STATUS.
     - ``records``
