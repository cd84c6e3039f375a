Integration notes
=================

Minke-TWR sits on the relay's front-end board in place of the previous part, in the same 80-ball
wire-bond BGA and with the same pin order on the south edge, so the sample and readout buses need no
board change.

Board
-----

* ``clk`` is the 90 MHz core clock. ``smp_clk`` comes with the sample bus from the converter interface and
  ``ring_clk`` from the ring master. The three are unrelated and need no phase relation.
* ``pps`` comes from the station clock. A missing or noisy PPS does not disturb protection. It only leaves
  the time stamps free-running and marked PPS-lost.
* ``rd_ready`` may be driven from any clock. The host must accept up to 3 beats after lowering it.
* ``scan_en``, ``test_mode`` and ``scan_in`` are tied low on the board. The functional timing assumes
  ``scan_in`` low, since its paths are not timed in functional mode.
* Every output drives up to 10 pF. Trips are registered next to their pads and reach the pin within
  12 ns of the ``clk`` edge.

Pads and supplies
-----------------

Every output is an ``sg13g2_IOPadOut16mA``. We read its delay into the 10 pF board load from
the kit's pad Liberty at the slow corner (``sg13g2_io_slow_1p08V_3p0V_125C``). The ``cell_rise`` and
``cell_fall`` tables of the arc from ``c2p`` to ``pad`` are indexed by the input transition at ``c2p``
and the load at ``pad``. We took the row at 0.17 ns, a table point, as a typical input transition and
interpolated linearly between the load columns on either side of 10 pF. For the 16 mA pad these are 9
and 12 pF, so d(10) = d(9) + (d(12) - d(9)) / 3.

.. list-table::
   :header-rows: 1

   * - pad cell
     - rise at 10 pF
     - fall at 10 pF
     - load columns
   * - ``sg13g2_IOPadOut4mA``
     - 8.66 ns
     - 8.60 ns
     - 1 to 10 pF, 10 pF is a column
   * - ``sg13g2_IOPadOut16mA``
     - 4.29 ns
     - 4.05 ns
     - 1 to 15 pF, between 9 and 12
   * - ``sg13g2_IOPadOut30mA``
     - 4.13 ns
     - 3.91 ns
     - 2 to 30 pF, between 6 and 14

The input transition matters little, since the 16 mA rise moves only from 4.27 to 4.36 ns between the
rows at 0.1 and 0.33 ns. At 10 pF the 16 mA pad's output transitions are 3.75 ns rising and 3.55 ns falling.

The 4 mA pad would take 8.7 ns of the 12 ns that a trip has from the ``clk`` pin, and leave 3.3 ns for
the clock's way in through its own pad and tree, the trip register and the wire to the pad. The 30 mA pad gains only 0.16 ns at
10 pF and has nearly twice the drive current, which the I/O supply pairs would carry whenever the 16
readout outputs switch together. The 16 mA pad is therefore used for every output, and ``rd_clk`` leaves
through the same cell as its data, so the pad delay largely cancels in the readout timing. The load and
transitions at ``pad`` exceed the pad's own limits (2.1 pF, and the library's default of 1.2 ns) but lie
inside its tables, so sign-off holds these pins to the tables' range.

Supply pads are placed as ``flow/minke/bond_list.txt`` lists them, and the RTL has as many of each kind:

.. list-table::
   :header-rows: 1

   * - supply
     - south
     - north
     - west
     - east
     - pads
   * - VDD and VSS (core)
     - 2 + 2
     - 1 + 1
     -
     - 1 + 1
     - 4 pairs
   * - IOVDD and IOVSS (pads)
     - 2 + 2
     - 1 + 1
     - 1 + 1
     - 1 + 1
     - 5 pairs

That is 18 supply pads and 62 signal pads, 80 in all.

Start-up
--------

1. Hold ``rst_n`` and ``ring_rst_n`` low until ``clk``, ``smp_clk`` and ``ring_clk`` run.
2. Release both resets. The ring forwards frames at once. Accesses to this chip report ready = 1 once
   the core is out of reset.
3. Write the loop coefficients LOOP_R, LOOP_L and LOOP_K0 first, then the distance, supervision and
   pickup settings and the lane thresholds. Every threshold resets to its largest value, so nothing
   operates until it is set. A change of the loop coefficients restarts the loop mask, so write them
   before the other settings and not during service.
4. Start the sample bus. Trip 6 is enabled after ``DS_TAPS`` + 1 sets and trips 0 to 5 after 402
   decimated samples (20.1 ms). STARTUP shows both masks.

Records
-------

The firmware polls REC_STATUS. For a held record it reads RECn_FIRST and RECn_VALID, writes REC_CTRL to
start the readout, takes 16,384 beats, and then frees the record with another REC_CTRL write. The oldest
256 - RECn_VALID words of a record are not valid samples and must be discarded. A free written during
the readout takes effect after the last beat, so it may be written as soon as the readout starts. LOST
counts the arrivals that found both records held.

Each record word carries the sample index since the last PPS, the PPS-lost bit and the sample-loss bit,
so the two line ends can align their records without other data.

Ring
----

The chip adds one ``ring_clk`` cycle of delay to the ring. The ring master addresses it by its hop count,
which is its position on the ring counted from 0. A ring reset of this chip alone does not affect
protection. A core reset makes the chip answer with ready = 0 until it ends.

Hand-off views
--------------

``make views`` writes the views of both levels into ``build/views/minke`` and ``build/views/twlane``, from
the databases that were signed off: the lane's final database and the top's ECO variant
(``VIEWS_TOP_RESULTS``). ``make views-minke`` and ``make views-twlane`` write one level. Every input is
checked first, and a missing one fails the target before anything is written. ``make signoff`` records
which ECO variant it signed off, and ``make views`` takes that one. The release's copies were written by
``make views`` after ``make signoff`` on the same clean checkout (run 016), from its lane and the ECO's
single round of its top.

.. list-table::
   :header-rows: 1

   * - view
     - files (LEVEL is minke or twlane)
     - target
     - release run
   * - layout
     - ``LEVEL.gds``
     - ``make views-LEVEL``
     - run 016
   * - abstract
     - ``LEVEL.lef``
     - ``make views-LEVEL``
     - run 016
   * - timing
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - ``make views-LEVEL``
     - run 016
   * - netlist
     - ``LEVEL.v``
     - ``make views-LEVEL``
     - run 016
   * - netlist with supply pins
     - ``LEVEL_pg.v``
     - ``make views-LEVEL``
     - run 016
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - ``make views-LEVEL``
     - run 016
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``make views-LEVEL``
     - run 016
   * - bond list
     - ``build/bond_list/minke_bond_list.csv``
     - ``scripts/bond_list``
     - run 016

Where each view comes from:

* The top's GDS is the flow's GDS with the seal ring and fill (``6_final_sealed.gds``). The lane's is its
  final GDS, which the top's GDS already contains.
* The lane's LEF and Liberty are the ones that ``make twlane-abstract`` wrote and that the top was built
  and signed off with. The top's are written the same way, by ``flow/lib/abstract.tcl`` in one session for
  each corner, from the functional constraints and the flow's extraction, with derates and uncertainty
  left to the user.
* Both netlists are written from the final database and leave out the cells that are only physical.
* The SPEF is sign-off's extraction of each level (``build/signoff/LEVEL/parasitics``, corners
  ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``). The latest sign-off run of each level
  must be the one on these databases, so the views are written after ``make signoff``.
* The SDC files are the modes' own constraints. The lane's files source
  ``/opt/signoff/sdc.tcl`` for their port budgets, so reading them needs that file.

Bond list
---------

``scripts/bond_list`` reads the top's database (``6_final.odb`` of the base variant by default, or the
file given) and writes every pad with its side, pad cell, instance, net or supply, and the centre of its
bond pad on the die in microns. Pads are numbered counterclockwise seen from above, from the west end of
the south edge (south 1 to 46, east 47 to 60, north 61 to 74, west 75 to 80). The script compares each
side's order with ``flow/minke/bond_list.txt``, which the floorplan reads and which keeps the previous
part's south-edge order, and fails on any difference. Pads and bond pads are placed at floorplan with a
firm placement, so the floorplan's database already gives the list.

``doc/bond_list.csv`` is a copy written by ``scripts/bond_list`` from the final layout of run 016, the
release, and its first line says so. It passed the comparison with ``flow/minke/bond_list.txt``,
and the script fails on ``tests/cases/bond_list_swapped.txt``, a copy of that order with ``smp_frame`` and
``smp_valid`` swapped.
