021: development run of the release 1.1 flow
============================================

Run 021 built both levels from an empty build on a clean checkout of commit 1a497a3, at eight threads, as
``make signoff`` does, and judged them with sign-off and the project's checks. It is the development run
of the flow for release 1.1. The flow differs from release 1.0 (run 016) in these ways:

* every non-clock lane input has a diode inside the lane, joined below the pin's layer, and the lane's
  abstract carries each pin's gate and diffusion areas, so the top places no diodes beside the lane pins
  (1,098 in run 019),
* both levels carry spare cells (doc/integration.rst, Spare cells),
* the route stage's bus-layer measures are on (run 019) with the 50 um typing span (run 020), Metal4 keeps
  all its global-routing tracks, and the row-free gaps between the macro columns get a Metal2 obstruction
  that the detailed router also obeys,
* the top's stage hashes include the lane's and the SRAMs' views.

The placement fences stayed off (``PLACEMENT_REGIONS`` = 0). The top's sign-off left out DRC, which takes
over two and a half hours on the top, and recorded its figures (``TOP_SIGNOFF_ARGS="--only ... --record"``,
``LANE_SIGNOFF_ARGS=--record``), so runs/signoff.csv now holds run 021's figures. The strict antenna check
of the top ran beside sign-off, at four threads.

::

    SIGNOFF PASS twlane: 26 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults, record
    ANTENNA_STRICT PASS: no marker over the kit's limits, twlane in build/twlane/results/ihp-sg13g2/twlane/base/6_final.gds, 33 categories, 66 s
    Total          4597266        439056            9.55%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.
    ANTENNA_STRICT PASS: no marker over the kit's limits, minke in build/minke/results/ihp-sg13g2/minke/base/6_final_sealed.gds, 33 categories, 4253 s
    SIGNOFF PARTIAL minke (not signed off): 28 passed; not applicable: lock, frozen, rebuilt, faults, record; not run: drc

The top's ECO took two rounds. After the first, sign-off's electrical check found one pin over its load at
the slow corner (``u_set_cdc/set_data[88]`` at 301.3 fF, limit 300 fF), and the second round resized it.
Sign-off then read the second round's database (variant ``eco2``).

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - run 019 (commit 4cacdc5)
     - run 021 (commit 1a497a3)
   * - lane setup and hold (sign-off)
     - +1.140 ns, +0.050 ns
     - +1.161 ns, +0.054 ns
   * - lane cell area
     - 76,715 um2
     - 78,034 um2
   * - lane strict antenna check
     - PASS
     - PASS
   * - diodes beside the lane pins at the top
     - 1,098
     - none
   * - top global route: overflow, wire
     - 0, 4,040,114 um
     - 0, 3,829,867 um
   * - top route stage at eight threads
     - 48 min
     - 38 min
   * - ECO rounds
     - 1
     - 2
   * - top setup, func slow (sign-off)
     - +1.025 ns
     - +1.502 ns
   * - top hold, fast, both modes (sign-off)
     - +0.047 ns
     - +0.051 ns
   * - top wire length (sign-off)
     - 3,368,670 um
     - 3,187,376 um
   * - top power, IR drop
     - 59.6 mW, 0.45%
     - 59.1 mW, 0.46%
   * - top strict antenna check
     - FAIL, 260 gates over the ratio of 200 (after the ECO)
     - PASS before the ECO (see below for after it)
   * - top DRC
     - 0 markers
     - not run

The worst setup path at the slow corner in the functional mode runs from a record macro's read data to
its read register (``u_rec_capture/u_macro1/u_macro/A_DOUT[37]`` to ``read_word_q[229]``, +1.502 ns).
The worst hold path at fast runs in both modes from ``u_iq_path.u_torque/integral[20]`` into the scan
input of ``u_set_lane_station.q[13]`` (+0.051 ns). In the shift mode the worst setup at slow is the
``rd_clk`` output against ``clk`` (+2.127 ns output setup).

What was not run
----------------

* DRC of the top, and ``make views``. Both belong to the release run.
* The region scheme: the fences were off, so the bus plan's three length misses are expected to stand.
