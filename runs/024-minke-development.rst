024: the bus-error RTL through layout and sign-off
==================================================

Until commit f1125af, ``smp_rx`` kept its frame error, length error and count of dropped partial sets in
the sample domain and copied them into the set buffers only when a set completed, and ``set_cdc``
applied them when that set reached cycle 0. A stuck ``smp_frame``, or one bad word followed by a pause,
therefore never reached BREAKS, SETS_DROPPED or GOOD_SETS until a later set completed. The testbench's
new run ``bus_errors`` (commit 3e92c34) reads those registers before any later set and failed on that
RTL with 16 failures, the first of each case being::

    smp_frame held low: register 06 reads 0008, test expects 0009
    a long set then silence, before sample loss: register 05 reads 001c, test expects 0000
    a lone word without smp_frame then silence: register 06 reads 0000, test expects 0001
    a short set then silence: register 06 reads 0000, test expects 0002
    a short set then silence: register 07 reads 0000, test expects 0001

Commit f1125af gives each kind of error a toggle of its own beside the set toggle, taken into the core
through a two-stage synchronizer, so that every error shows within two ``smp_clk`` and four ``clk``
periods of its word. With it, ``bus_errors`` and the eleven earlier runs pass, and so do coverage and
the mutants.

This run took that RTL through both levels and the top's sign-off. ``make signoff`` was started on a
clean clone of commit a8bfa28 with the RTL change applied (the same content as commit f1125af in
``rtl/``, ``flow/`` and ``signoff/``), with ``build/`` an empty folder and the lane built first by ``make
twlane-abstract``. During the first ECO round's check the clone was moved to commit f1125af, so the
top's sign-off read that commit's testbench and model. Eight threads, as the Makefile sets.

What it gave
------------

The lane's inputs did not change, and it came out as in release 1.1 (run 022): SIGNOFF PASS, 27
passed, setup +1.161 ns, hold +0.054 ns, 78,034 um2, 2.913 mW. The top's stages took 45 s (synthesis),
39 s, 351 s, 113 s, 83 s, 769 s (route) and 335 s (final). One ECO round was enough::

    [INFO FLW-0953] Resized 12 drivers near their load limit and put buffers beside 15 drivers.
    [INFO FLW-0959] Buffered 5 SRAM inputs over 0.45 ns of slew.
    [INFO FLW-0957] Added 12 buffers in front of the lanes' clock pins.
    [INFO FLW-0958] Added 138 buffers in front of early registers that face the lanes, now 3.088 to 3.438 ns
    [INFO FLW-0946] Inserted 0 delay cells in front of hold endpoints.
    [INFO FLW-0947] Routing 290 nets again.

The top's sign-off of that round passed every group but the record::

    PASS  lvs          26 of 26 items passed, 1600 s
    PASS  drc          3 of 3 items passed, 4036 s
    FAIL  record       19 of 20 items passed, 0 s
            fail excepted_endpoints: 330, recorded as 398 (within 0.02)
    SIGNOFF FAIL minke (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults

The error flags and dropped counts no longer cross as data beside the set buffers, so 68 fewer
endpoints lie behind the smp_clk to clk bound, and the recorded figure had to be renewed. The figures of
this round were recorded with ``--record`` (``--only
bench,size,placement,routing,parasitics,power,slack,exceptions,record``) for the next run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 022)
     - this run
   * - setup, func slow
     - +1.502 ns
     - +1.287 ns (``A_DOUT[37]`` of record macro 1 to ``read_word_q[229]``)
   * - hold, fast (after the 50 ps uncertainty)
     - +0.051 ns
     - +0.032 ns func (``u_read_station1.q[0]`` to ``u_rec_readout/word_q[0]``), +0.059 ns shift
   * - setup, shift slow
     - +2.127 ns
     - +1.910 ns (the ``rd_clk`` output)
   * - IR drop, VDD and VSS
     - 0.42%, 0.46%
     - 0.42%, 0.46%
   * - power at typical
     - 59.1 mW
     - 59.9 mW
   * - wire, cell area
     - 3,187,376 um, 603,575 um2
     - 3,200,800 um, 601,866 um2
   * - scan chains
     - 2,006, 2,006, 2,006, 2,004 flops
     - 1,995, 1,995, 1,995, 1,993 flops
   * - utilization
     - 51.59%
     - 51.56%
   * - bus plan rows missing
     - 6 of 23
     - 8 of 23 (5 on length, 3 through ``set_data[13]``, 219 um on Metal2, and a history station bit,
       56 um)
   * - strict antenna check on the top
     - PASS
     - FAIL at one gate

The project's checks: xcheck, scan_shift, utilization, port_skew, bond_list and flat_timing PASS;
bus_plan FAIL (8 of 23); the floorplan check passed its floorplan, scan and spare items, and failed its
placement-region items while the fences are off, before those were counted apart (commit de06c70).

The strict antenna check failed::

    ANTENNA_STRICT FAIL: 8 markers over the kit's limits at 2 gates, worst Ant.b_Metal4 ratio 200.161 against 200

Both gates are the input of one buffer, ``u_rec_capture/place13207``, at the end of a 720 um net from
``place13208`` that has no diode. check_antennas passes it, since it counts differently. The two new
stages of commit 8bf04bc answer this run: a diode round after the ECO for each gate that the strict
check reports, and the bus-layer stage for the two nets on Metal2. On a copy of this round's database
the bus-layer stage took 9 nets onto Metal3 to Metal5 with no router violation and left setup and hold
as they were, and the bus plan then missed 5 rows, all on length. Neither copy was signed off.

Not checked
-----------

* The lock, frozen, rebuilt and faults checks do not apply in this checkout.
* ``make views`` ran after the failed ``make signoff`` and is not used.
