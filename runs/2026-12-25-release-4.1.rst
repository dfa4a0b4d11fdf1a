Release 4.1
===========

Release 4.1 is release 4.0.1's routed tile with the row header added by a functional change (``runs/2026-12-25-row-header-review.rst``, ``runs/2026-12-25-row-header-bench.rst``, ``runs/2026-12-25-row-header-eco.rst`` and ``runs/2026-12-25-row-header-signoff.rst``). The release commit is ``42e7edf``. Its tile is the product, and its channel is release 4.0.1's, byte for byte.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Specification's grade
     - 150 MHz grade
   * - Whole run with ``--record`` of ``signoff/ttd_tile_row*.toml``
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
   * - Release bars, ``signoff run --release``
     - SIGNOFF PASS, 32 checks, the record compared
     - SIGNOFF PASS, 32 checks, the record compared (second run, below)

The first release run at the 150 MHz grade failed its record check (power 202.08 mW, recorded as 221.67). A tile's run counts each channel at the power of the channel's last whole run, and that had been a run at the specification's grade (40.505 mW a channel, against 45.403 mW at 150 MHz), made in between to rebuild a report that an interrupted call of ``make signoff`` had emptied. After a whole run of the channel at 150 MHz (SIGNOFF PASS, 30 checks) the release run passed. ``make signoff`` runs the channel first at each grade, so its tile runs count the channel of their own grade.

Own checks
----------

``make checks-4.1`` ran every own check on ``build/release_4.1`` and the patched RTL, with the two row header checks: 18 of 18 passed at each grade. Each figure equals release 4.0.1's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.1
     - Release 4.1, 150 MHz
     - Release 4.0.1, both grades
   * - pclk skew (W, N), sclk skew
     - 0.144, 0.144, 0.077 ns
     - the same
     - the same
   * - pclk insertion delay (W, N)
     - 3.158, 3.190 ns
     - the same
     - the same
   * - Flat tile setup, hold
     - +1.089, +0.114 ns
     - +0.256, +0.114 ns
     - the same at each grade
   * - Scan capture hold between the roots
     - +0.186 ns, no register masked
     - +0.186 ns
     - +0.186 ns
   * - Latency W, N (RTL, synthesized and routed netlists); shortest pclk pulse
     - 164, 164; 3.750 ns
     - 164, 164; 3.334 ns
     - the same at each grade
   * - Hand-off read-back, largest difference from the sign-off
     - 0.075 ns (tile 0.022 ns)
     - 0.075 ns (tile 0.022 ns)
     - 0.075 ns (tile 0.023 ns)
   * - Antenna markers in the tile's GDS, channels inside
     - 0
     - 0
     - 0

The checks of the units that the patch leaves unchanged (the transforms, the tag queue, the held writes, the registers without reset) read the same files as in release 4.0.1: ``diff -rq rtl build/ttd_tile_row/src/rtl`` lists only ``ttd_packet_parser.sv``. ``scripts/measure_output_margin.sh`` on the patched RTL (``RTL_DIR=build/ttd_tile_row/src/rtl``) gave an output deadline margin of 45.462 ns at the specification's grade and 38.304 ns at the 150 MHz grade, least of 48 switch orderings, release 4.0's figures (W 79.21 and 69.92 ns, N 118.34 and 107.72 ns).

Bad inputs and CI
-----------------

``make check-bad-inputs`` passed at both grades, 30 bad inputs each, the release 4.0.1 netlist upstream of the row header series among them, which failed with ``FAIL  ttd_row_header_tb +case=row_series +seed=5``. ``.ci/run`` on a clean clone of ``7fb24ae``, with an empty build folder, passed its 8 steps in 545 s, release 4.1's design and testbench checks and the row header bench among them.

Clean checkout
--------------

``make signoff THREADS=8 SIGNOFF_JOBS=6`` on a clean checkout of ``42e7edf`` with an empty build folder built release 4.0.1, made the release 4.1 change and signed off all six configurations, then ran the own checks of both releases at each grade. It exited 0 after 9,427 s, builds included, and ``make handoff`` then exited 0 with the 19 views of each level of release 4.1 under ``build/handoff/release_4.1``.

.. list-table::
   :header-rows: 1

   * - Run
     - Specification's grade
     - 150 MHz grade
   * - ``ttd_channel``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - ``ttd_tile`` (release 4.0.1)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - ``ttd_tile_row`` (release 4.1)
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
   * - Own checks, release 4.0.1
     - 16 of 16
     - 16 of 16
   * - Own checks, release 4.1
     - 18 of 18
     - 18 of 18

The lock check has nothing to compare outside the project's usual place, so the clean runs count one check less than the working runs, and every record check compared and passed. The GDS came out byte for byte as in the working build: channel ``fb9796aa...`` and release 4.0.1 tile ``a6cbe93d...``, both release 4.0.1's, and release 4.1 tile ``7e5f0871...``.
