Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the
requirements and the plan. Each finding below comes with the case that fails, and was fixed in the plan before
the RTL was written. A second reading of the plan against the requirements added S1 to S5. The B rows come
from a reading of the revised floorplan and bus plan before its first run, given only the requirements and the
plan. The C rows come from a reading of the revised placement-region scheme (every cell that a later step
adds on a fenced unit's net joins that unit's group before legalization) against the requirements and the
plan, before any full run with it, on the databases of its first trial build. That scheme is not yet in
the release flow, so the fix column of a C row is the fix to make and the last column the check that will
show it. The last column names the testbench run (``+test=NAME``) or the flow run that shows the fix.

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
     - ``loop_ca`` and ``loop_all``, with L measured on every trip
   * - R2
     - With ``rd_ready`` behind a two-stage synchronizer the chip sends up to three beats after ready falls.
       Under valid-and-ready rules the host drops them and every later word shifts.
     - high
     - Every ``rd_clk`` edge with ``rd_valid`` is a transfer. Ready only asks for a pause, with at most 3
       further beats and a restart within 3 cycles.
     - ``readout``
   * - R3
     - After a reset the filters see a step that looks like a traveling wave, and the history holds stale
       words for 400 decimated samples, so trips can follow a reset or a sample-clock stop.
     - high
     - Good sets counted since a break. Trip 6, arrivals and the record trigger masked until the filters
       are full, and trips 0 to 5 until the history is valid. Masks at fixed stages.
     - ``reset_traffic`` (core reset under full sample traffic); ``reset_ports`` (core reset in
       mid-readout, a set and a ring access in the first cycles after release, a set cut by the release)
   * - R4
     - A ring reset clears the ring end of the request pair while the core runs on, so a cleared toggle
       reads as a new request and makes a stray write. A core reset mid-access repeats a request.
     - high
     - Each reset synchronized into the other domain to clear that end, a request only with both ends
       idle, and a started register-bus access completed whole.
     - ``ring_resets`` (ring and core resets at six bits of a write, a frame in the first ring cycle after
       each release); ``reset_ports`` (ring reset in mid-readout)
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
     - CI floorplan check on the placed top (macro orientation), which fails on a copy in which
       ``tests/cases/check_floorplan_history_flipped.tcl`` puts a 512x64 macro in MX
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
       tripled it. The sample index wrapped with no PPS.
     - medium
     - Nominal increment from reset, acceptance within 200 ppm, rollover with PPS-lost otherwise.
     - ``pps``
   * - R11
     - With ping-pong records, a record being read out becomes the live pre-trigger buffer after a second
       arrival and is overwritten during the read.
     - medium
     - A record is held until freed, and the writer takes only a free record. An arrival with none free is
       counted as lost.
     - ``records``
   * - S1
     - After a reset under load, decimated sample 1 takes di/dt against a zero current, up to 64 times the
       normal reactive drop. Sample 401 subtracts it, its write opens the loop mask, and the held decision
       can reach the trip register on the next set. The integrals also keep torque summed against invalid
       history.
     - high
     - Decimator, history count and previous currents restart at a break. Integrals and decisions held at
       zero while masked, and the mask opens with sample 402.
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
       as valid. After reset they are uninitialized.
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
       pause. It then takes the next record's words as the missing beats.
     - medium
     - The free stays pending until the last beat and shows in REC_STATUS.
     - ``records``
   * - B1
     - ``iq_path`` and ``dir_torque`` are not fenced, yet the set to iq_path, history, register bus, loop mask
       state and loop decisions rows take that end inside x 2,085 to 4,000, y 1,247 to 2,196, and the regions
       count the far ends of every long single-bit net as fenced. Free rows remain outside that box, for
       example x 1,990 to 2,085, y 2,196 to 2,408 in the north gap beside the history request station. With an
       ``iq_path`` register there, station 2 to iq_path runs from (3,159, 1,686) to (1,990, 2,408), 1.89 mm
       against the planned 1.59 mm. The plan does not say whether ``dir_torque`` is part of ``iq_path`` or
       which tap carries its settings.
     - high
     - One region ``iq_path`` (x 2,351 to 3,090, y 1,546 to 2,162, 55%) for all of ``iq_path`` apart from the
       history stations, so it holds ``dir_torque`` (``u_iq_path.u_torque``), whose settings come from
       ``u_iq_path.u_registers`` on register station 2. The lengths stay taken over the side box, which holds
       the region, as upper bounds.
     - regions check in check_floorplan (``iq_path``), plan Placement regions and Lengths
   * - B2
     - The record read registers keep 0.54 ns only without the 5% OCV of sign-off. With the data path
       derated, (9.29 + 0.82 x 0.67) x 1.05 + 0.38 = 10.71 ns leaves 0.05 ns of 10.761 ns before the clock
       paths are derated. The 9.29 ns read is given without its load, although the macro output drives up to
       0.82 mm of wire itself, and the 0.67 ns/mm slope was fitted to a buf_4 chain between 1 and 3 mm. The
       hop is missing from the segment table, whose text calls the history read (3.09 ns) the tightest.
     - high
     - The derate in the segment inequality, the 2048x64 read with its hop's wire added, and the hop listed as
       the tightest segment, 0.03 ns at the region's far corner and 0.50 ns at 0.15 mm. The regions stay three
       rows under each macro, and sign-off decides the hop.
     - plan Segment timing, run 014 (sign-off setup on ``read_word_q``)
   * - B3
     - Buses between the units of ``iq_path`` (``iq_loops`` to ``iq_history``, ``iq_history`` to
       ``iq_distance``) and from ``iq_distance`` to ``dir_torque`` have no row. The plan leaves nets inside
       ``iq_path`` out, but the requirements ask for every bus over 1 mm, and the plan's own box for
       ``iq_path`` (1,915 by 949 um) lets such a net reach 2.86 mm. The deltas into the torque step are on
       the trip path.
     - medium
     - The region ``iq_path`` bounds every net between its units to 1.36 mm, and the row inside iq_path (loops
       and history to distance, distance to torque) is added on Metal2 to Metal5.
     - ``scripts/bus_plan``: row inside iq_path, regions check in check_floorplan
   * - B4
     - The history row gives one station per macro pair, as the first plan did, while the regions and the
       segment table give a station for each macro (``history00_station`` to ``history11_station``) on the
       data and one request station for all four macros. The check fails a row that passes another number of
       stations, so it has no single count to hold this row to.
     - medium
     - Stations of the history row given as one per macro on the data and one for the requests of all four.
       The check counts one station on each of the row's three paths, so no split is needed.
     - ``scripts/bus_plan``: station count on each path of the history row
   * - B5
     - The shared history request station exists only because synthesis merges the request registers of
       ``g_pair[0]`` into those of ``g_pair[1]``, while the RTL freeze says every bus station keeps its own
       register (commit 77e6fb1). If the registers are kept, the request station of ``g_pair[0]`` has no
       region and its length to the macros has no bound. If they are merged, the station count follows the
       tool rather than the RTL.
     - medium
     - The RTL is kept. ``history_request`` takes the request registers of either pair and is grown to y 2,162
       to 2,196, so it holds both at 43% if synthesis keeps them.
     - regions check in check_floorplan (``history_request``)
   * - B6
     - The plan says that OpenROAD sets routing layers for the whole design and not for a net (a cause of the
       run 010 miss), and also that the flow gives the bus nets Metal3 to Metal5 at global routing. It names
       no command. Global routing only guides the detailed router, and the nets that repair creates at each
       repeater (one every 0.5 mm in the wire model) get new names after the range is set.
     - medium
     - ``flow/minke/long_nets.tcl`` types every signal net spanning over 50 um as a clock net at every global
       route call (flow, hold-fix rounds, ECO), with the clock range Metal3 to Metal5, so split nets are typed
       again. Described under Long buses.
     - plan Long buses, run 014 (layer share of every row)
   * - B7
     - The requirements ask that each bus keep its planned layers in the routed chip, but the check passes
       a bus with 2% of its wire off Metal3 to Metal5 beyond pin access, pooled over the bus. Set to lanes has
       97 nets of at least 1.10 mm each in its first two hops, over 100 mm of wire, so 2 mm of a single net
       may run on Metal2, more than its whole last hop of 1.30 mm, and the row still passes.
     - medium
     - A per-net limit of 50 um off the planned layers beyond pin access, in the rule table beside the 2%
       share. The check reports the worst net of each bus and fails without the rule.
     - ``scripts/bus_plan``: per-net rule, fails on ``tests/cases/bus_plan_no_net_rule.rst``
   * - B8
     - Every region is exclusive and the buffers that repair and the clock tree add are not fenced, so none
       of them can be placed inside a region. From x 1,728 to 2,005 the regions cover every row of the strip
       (``sample_capture``, ``set_assembly``, ``set_cdc``, ``record0_read_high``), and from 1,728 to 2,508
       they hold 76,101 um2 of fenced cells at 55%. Clock leaf buffers for those flops, hold buffers on the
       adjacent hops (``set_cdc`` to the write station, read station 0 to 1) and repeaters of the buses
       across them must all go outside. ``time_base`` (266 by 344 um) is in the same position.
     - medium
     - The fences stay exclusive. The plan states that later buffers sit outside them, at the fence edge for a
       net inside a unit. Every fence is at about 55% and none closes a column of rows. The strip units end
       one row under the read registers, which keeps y 522 to 525 free from x 1,728 to 2,704.
     - regions check in check_floorplan, run 014 (placement of repair and clock buffers)
   * - B9
     - The requirements ask for every bus over 1 mm, while the plan leaves port nets out. The readout port
       (``rd_data``, ``rd_valid``) runs from ``rec_readout`` (x 2,805 to 3,385) to pads from about x 2,340 to
       3,860, up to about 1.1 mm, and the plan puts sample port nets at up to 1.52 mm. Neither is held to a
       length, a layer range or a station count.
     - medium
     - As proposed, rows sample port (1.52 mm) and readout port (1.12 mm) from the pad pins, with the board's
       18 ns and 8 ns in the cycles.
     - ``scripts/bus_plan``: rows sample port and readout port
   * - B10
     - The record read row is 128 + 1 wide, but the read registers hold ``read_word_q`` 0 to 255 and the
       record select is the one gate level in the 2.55 ns of the first hop, so 256 data wires run the 2.25 mm
       to read station 0.
     - low
     - Give the width for each segment, 256 + 1 into read station 0 and 128 + 1 after it.
     - plan Long buses (record read width)
   * - B11
     - Three lengths do not follow from the pin table. Record fields is 1.51 mm, but the listed write-data
       pins reach x 3,901, and (2,202, 348) to (3,901, 580) is 1.93 mm. Group exchange is 1.13 mm from one
       pin pair, while the stated rule on the listed ranges gives 880 + 327 = 1.21 mm. A history station to
       its macro (0.84 mm) needs each macro's own pin range, and the table lists only pairs.
     - low
     - The lengths taken from the listed ranges: record fields 1.93 mm, group exchange 1.21 mm, and a history
       station to the far edge of its macro's outline (0.85 mm, history 5.46 mm).
     - plan Lengths, ``scripts/bus_plan``: length rule
   * - B12
     - The decimator output is loaded in cycle 3 from the channel-top station of cycle 2, so the 2.90 mm
       segment ends in a 22-bit accumulation (16-bit samples summed over 50 sets), not one gate level. The kit
       has no full-adder cell, and at about ten levels of 0.35 ns the segment needs about 6.1 ns, not 2.98 ns.
       It still closes, with about 4.6 ns.
     - low
     - As proposed, with ten gate levels for the accumulation. The segment takes 6.13 ns and keeps 4.32 ns
       with the derate.
     - plan Segment timing, run 014 (sign-off setup)
   * - B13
     - The check fails only on a multicycle path that names a bus register or net. A false path, a maximum
       delay or a clock group over a bus register would pass it and leave the segment untimed, which the
       one-cycle budget of every row rules out.
     - low
     - Any false path, maximum or minimum delay or multicycle path that names a bus register, pin or net, or
       one clock alone at both ends, fails. Clock groups and exceptions between different clocks are listed
       and not counted.
     - ``scripts/bus_plan``: exception rule, fails on ``tests/cases/bus_plan_false_path.sdc`` and
       ``bus_plan_multicycle.sdc``
   * - B14
     - The run 010 causes give the channel as about 0.8 mm tall and the lane array as 1.24 mm wide, adding to
       at least 2.4 mm, but the sum is 2.04 mm, and the set pins lie on the lanes' east edges rather than
       across the array. From the coordinates, lane 0's set pins at x 1,164 lie at least 780 + 1,023 =
       1.80 mm from the nearest corner of ``set_cdc`` (1,944, 525), so the conclusion holds on other figures.
     - low
     - Correct the sum and take the figure from the coordinates.
     - plan, The routed chip against the plan
   * - B15
     - The record read row puts a station at the middle of the strip, but ``read_station0`` (x 2,424 to
       2,508) lies 254 to 338 um east of the middle at x 2,170, so both read stations are in the east half.
       The run 010 causes place that run's write station in the strip at (2,218, 562), above the strip's top
       at y 537.
     - low
     - Describe read station 0 as in the east half beside ``rec_capture``, and the run 010 station as in the
       mouth of the record channel.
     - plan Long buses (record read stations), The routed chip against the plan
   * - C1
     - Members are placed in their fence by their rank along each axis, each unit by itself, so two
       fenced units no longer face each other. The 226 set-buffer nets from set assembly to
       ``set_cdc``, whose fences are 30 um apart, have a median length of 319 um against 33 um
       unfenced (run 020), and the nets that span two or more fences total 742,830 um at global
       route against 192,566 um.
     - high
     - Mirror each fence's layout where that shortens its wire to the other units, or carry the
       global placement's layout onto the fence by a shift and scale before spreading it.
     - wire per pair of fences after ``regions.tcl`` against the unfenced global placement, at most
       1.5 times for neighbours
   * - C2
     - Ranking x and y apart does not fill a fence evenly. Bins of 20 um by five rows reach 800% in
       ``iq_path`` (94 over 100%, 93 under 5%), and legalization pulls the unit apart: the path from
       ``convert_low[0]`` to ``convert_high[22]`` grows from 400 um of wire after the mapping to
       3,044 um at global route (655 um unfenced) and misses setup by 1.08 ns, where run 020 had
       +3.30 ns.
     - high
     - Spread the members by recursive bisection, balancing cell area against each part's rows. Done
       in trial 2 (plan, Placement regions): every bin of ``iq_path`` holds cells, one in twenty is
       past 64%, and the chain runs 1.36 mm after the place stage.
     - largest bin density after ``regions.tcl`` (70% or less), and wire inside each fence from
       global placement to global route (5% or less)
   * - C3
     - Spare clusters are placed after the fences, and 370 of 374 spare cells land inside one. Only
       the flop and what reaches it join a group, so 211 spares are pushed to a fence edge, up to
       273 um from their cluster.
     - medium
     - Put every cell of a cluster into the group of the region that holds its anchor. Done in
       trial 3 (plan, Placement regions): all 34 clusters joined their fence, and after the place
       stage 1 of the 374 spare cells lies just over 20 um from its anchor (160 in trial 2). The
       floorplan check does not hold spares yet.
     - floorplan check: each spare within 20 um of its cluster's anchor after placement
   * - C4
     - ``repair_antennas`` legalizes its diodes by itself, outside the wrapped detailed placement,
       so a diode at a fenced gate is moved out of the fence: a median of 27.9 um from its gate, up
       to 220 um, against 5.0 um at unfenced gates.
     - medium
     - After each antenna repair, put each new diode into its gate's group beside the gate and
       legalize again. ``diode_groups.tcl`` does so after the route stage's repair, the repair after
       detailed routing and the ECO's (the last two not yet run), with the gate taken as the nearest
       input pin on the diode's net. Trial 3's global route, run again from its tree with the step,
       put its 155 diodes at fenced gates a median of 3.7 um from their gate and at most 9.4 um, all
       inside the fence, against 20.6 and 103 um with 154 outside when run without it, and 4.9 and
       69 um at other gates. The nets routed again took one more diode. The diodes bring
       ``record_write_station`` to 55.4% of its rows at global route (C6).
     - diode to gate distance at fenced gates no worse than elsewhere, and
       ``scripts/antenna_strict``, which has not run with the step
   * - C5
     - A new cell that lands in a fence whose members it does not serve is moved out after repair
       has sized it, up to 439 um, and no setup repair follows the last legalization of the hold
       rounds.
     - medium
     - Let such a cell join while the fence stays under its density limit, or move it to the nearest
       point outside before legalizing and repair setup after the last legalization.
     - largest move of each legalization (50 um or less), and slow setup after the hold rounds
   * - C6
     - The fences are sized for their members alone. With the cells that join later, 15 of the 28
       fences are over 55% of their rows at global route, ``time_station`` at 82% against its
       planned 49%.
     - medium
     - Size each fence from its group's area at global route, and widen the stations in the channel
       column. Done in trial 4 (plan, Placement regions): each fence takes the rows that hold its
       group's area at global route after the hold rounds at 46%. The channel column's stations grow in
       rows, since the column lies between the lanes' halo and the iq_path bands. The two history
       stations over the lanes keep two rows of their band free for the buffers that cross the lane
       array, because the tree's legalization failed with one, and stay at 53% to 54%.
     - floorplan check, region fill item: each group's cell area over its fence's rows, limit 55%.
       On trial 3 it fails in 13 of the 31 fences after placement and in 16 after global route
       (``time_station`` 67.8% and 71.4%, ``report_station`` 75.8%). On trial 4 it passes in all 31
       after placement and after the hold rounds, at 11% to 49% but for ``history00_station`` (53.3%)
       and ``history01_station`` (53.7%).
   * - C7
     - The floorplan check's region item judges cells by their names and skips every buffer and
       delay cell, so a legal result can fail (a joined cell of another unit's group) and a bad one
       pass (a cell in no group inside a fence, a split spare cluster, a fence at 82%).
     - low
     - Judge by the database's groups: every member wholly inside its region, every other placed
       cell outside all regions, fill and taps aside.
     - floorplan check, region items judged by the database's groups, with items for the members that
       ``regions.txt`` names and for split spare clusters. On a copy of trial 3's placed top in which
       ``tests/cases/check_floorplan_regions_crossed.tcl`` moves one member of ``time_station`` and one
       cell in no group one site across the fence's east edge, and takes one spare cell out of its
       cluster's group, the ``time_station`` item fails naming both cells and the spare cluster item
       fails.
   * - C8
     - The region switch is hashed into every top stage, so turning it over reruns synthesis and the
       floorplan, which do not read it.
     - low
     - Hash it from the global placement stage on. Done: after trial 3 had run with
       ``PLACEMENT_REGIONS=1``, ``make minke-floorplan PLACEMENT_REGIONS=0`` found synthesis and the
       floorplan unchanged, and the trial's later stages were unchanged with the switch at 1.
     - stage stamps: synthesis reads its inputs unchanged
