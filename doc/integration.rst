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
counts the sets with an arrival that found both records held.

Each record word carries its sample index, the PPS-lost bit and the sample-loss bit,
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
* The lane's LEF gives each signal pin its antenna areas, which ``flow/lib/abstract.tcl`` sums from the
  cells on the pin's net inside the lane after ``write_abstract_lef``. An input pin carries the gate area
  of the cells it feeds (one ``sg13g2_buf_1``, 0.1807 um2, or the two roots of the tree on ``clk``,
  1.4508 um2) and the diffusion area of its own ``sg13g2_antennanp`` (2.0154 um2). An output pin carries
  the diffusion area of its driver (0.7086 um2). The lane's route stage places each input's diode in a
  row next to that buffer on the same Metal2 track, or beside it where those rows are full, so that the
  two are joined no higher than the pin's layer and a wire of the top on any layer finds the gate already
  protected. The top's antenna check and repair
  therefore judge these nets like any other, and ``clk``, which has no diode, by its gate area. The
  abstract gives no metal area for the lane's own wires behind the pins.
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

Spare cells
-----------

Both levels carry spare cells for metal-only ECOs, in clusters of eight beside the logic of every unit.
``flow/lib/spares.tcl`` creates them from each level's hook after global placement
(``flow/twlane/place.tcl``, ``flow/minke/place.tcl``), once the scan chains are stitched. Resizing,
the clock tree and detailed placement then run over them like any other cell, and detailed placement
legalizes them beside their anchor.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per cluster
   * - ``nand2``
     - ``sg13g2_nand2_1``
     - 2
   * - ``nor2``
     - ``sg13g2_nor2_1``
     - 1
   * - ``inv``
     - ``sg13g2_inv_2``
     - 1
   * - ``buf``
     - ``sg13g2_buf_2``
     - 1
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
   * - ``a21oi``
     - ``sg13g2_a21oi_1``
     - 1
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - 1

Every input is tied low, so the flop is held in reset. The kit's fanout limit of 8 also holds on tie
cells, so a cluster's 18 inputs take three ``sg13g2_tielo`` cells. The gates and tie cells are marked
dont_touch. The flop is not, because the tree builder must connect its clock pin, which OpenROAD refuses
on a dont_touch instance.

The flop is clocked by the clock of the unit's nearest register, taken above any clock gate, so it is a
sink of the tree like the unit's own registers. Its clock pin is not tied, since the timer would then find
an unclocked register pin (check_setup) and ``flow/lib/abstract.tcl`` would give the lane a mean clock
insertion of -INF for the top. A clocked spare flop also leaves the tree as it is when an ECO takes it.
Spare flops are scan flops, so that an ECO can put one on a chain, but they join none. The floorplan check
holds them off the chains, and it and ``scripts/scan_shift`` leave them out of the chain counts.

Names
~~~~~

A spare is named ``spare_UNIT_CLUSTER_KIND_INDEX``, with UNIT the RTL instance path of its unit without
the ``u_`` prefixes (``filter``, ``trip_out``, ``iq_path_loops``), CLUSTER the cluster's number in that
unit and INDEX the cell's number of its kind in the cluster. Its tie cells are
``spare_UNIT_CLUSTER_tielo_N``, driving the nets ``spare_UNIT_CLUSTER_tie_N``.

Count and places
~~~~~~~~~~~~~~~~

A unit is an instance of the level's RTL with at least ten cells (in the top, the instances of
``minke_core`` and, inside ``iq_path``, its own units). Smaller ones are synchronizer and clock mux
wrappers and use the spares around them. Each level gets one cluster for each 800 logic cells (buffers and
tie cells not counted), so that spares are about 1% of the logic, and at least one cluster for each unit.
Every unit takes one at the middle of its cells. The rest go one at a time to the unit with the most cells
farther than 150 um from every cluster, and a unit's clusters are spread over its cells by k-means, each on
the cell nearest its centre.

We measured the spares on the lane built with them (``make twlane-abstract`` at four threads, which then
signed off with SIGNOFF PASS) and on the top placed with them from run 019's floorplan (``make
minke-place`` at four threads). Distances run from each logic cell to the centre of the nearest cluster,
after detailed placement.

.. list-table::
   :header-rows: 1

   * - level
     - logic cells
     - clusters
     - spare cells
     - tie cells
     - share
     - cells within 150 um
     - farthest cell
   * - ``twlane``
     - 3,587
     - 5
     - 40
     - 15
     - 1.1%
     - 99.4%
     - 170 um
   * - ``minke``
     - 26,581
     - 34
     - 272
     - 102
     - 1.0%
     - 79.4%
     - 1,250 um

The six lanes add 240 spare cells to the chip. In the lane, ``filter`` has two clusters on the lane's
south side, one in each half, and ``mode``, ``regs`` and ``stamp`` one each. In the top, the history stations
take four clusters along the north row, ``iq_loops`` three, and ``dir_torque`` and ``rec_capture`` two
each. Every other unit has one, each bus station and ``trip_out`` included. Half of each unit's cells
lie within 155 um of a cluster, except in the history stations (195 um), ``rec_capture`` (179 um),
``ring_if`` (176 um) and ``request_station0`` (270 um). With the top's placement regions off, global
placement spreads these along the north row, the strip and the west end. The cells farthest from any
spare belong to ``rec_capture`` and ``rec_readout`` on the strip. 96.9% of the top's logic cells lie
within 250 um of a cluster.

Metal-only ECO with spares
~~~~~~~~~~~~~~~~~~~~~~~~~~

A change that the spares can carry is made on the routed database (``6_final.odb`` of the level) in a
script of its own, in a new flow variant, and leaves every cell where it is:

1. Read the database, pick the spares nearest the logic to change by their names, and clear dont_touch
   on each spare gate that the change reconnects (``$inst setDoNotTouch 0``), since OpenROAD refuses to
   connect a pin of a dont_touch instance (ODB-0369).
2. ``global_route -start_incremental``.
3. Disconnect the spare's inputs from their tie net and connect its pins to the functional nets. A spare
   flop is already on its unit's clock, so only D, Q and RESET_B change (SCD and SCE as well if it joins a
   chain). It keeps its place in the tree.
4. ``odb::dbWire_destroy`` on each net whose pins changed, tie nets included.
5. ``global_route -end_incremental``, then ``detailed_route``.
6. Write the result as ``6_1_fill.odb`` with its ``.sdc`` in the results of a new ``FLOW_VARIANT`` (not
   ``eco`` or ``eco2``, which ``make minke-eco-rounds`` uses), then run ``make do-6_report do-gds`` for
   that variant and, for the top, ``flow/minke/seal_fill.sh`` as ``make minke-eco`` does.

The ECO's sign-off configuration can freeze the base layers and the placement against the database
it started from. The clock tree is unchanged too, since no sink is added. A spare flop taken into the
logic should also be renamed after its register and stitched into a chain, since the scan checks leave
out anything named ``spare_*``.
