Release 3.0: a 150 MHz speed grade
==================================

Release 3.0 closes one layout of each level at the 150 MHz grade and signs that layout off at both grades (specification, section Release 3.0). Its changes are the grade's constraints and configurations, a reset stage in each channel, repair estimates at the slow corner's capacitance, and the output SRAM moved clear of the spine's east end. Both levels were built with ``make gds views THREADS=8`` from the sources of commit ``6f7e8e7`` (the layout is unchanged up to the release commit ``0c01017``), and the sign-off command was run whole with ``--record`` on each configuration, one at a time, in the order channel, tile, channel at 150 MHz, tile at 150 MHz. The channel's run at the specification's grade was made on a copy of the same sources outside the repository's folder, where the lock check cannot find the locked files (N/A), and its recorded figures were copied into ``runs/signoff.csv``; the three other runs were made in the repository.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - Power, mode W typical (mW)
     - Mutants, full and control
   * - ``ttd_channel``
     - SIGNOFF PASS, 28 passed
     - +1.235
     - +0.100
     - 41.42
     - 27 of 30, 17 of 20
   * - ``ttd_tile``
     - SIGNOFF PASS, 30 passed
     - +1.720
     - +0.117
     - 202.20 with four channels
     - 28 of 30, 18 of 20
   * - ``ttd_channel_150``
     - SIGNOFF PASS, 29 passed
     - +0.402
     - +0.100
     - 46.43
     - 27 of 30, 17 of 20
   * - ``ttd_tile_150``
     - SIGNOFF PASS, 30 passed
     - +0.887
     - +0.117
     - 226.67 with four channels
     - 28 of 30, 17 of 20

::

    SIGNOFF PASS ttd_channel_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ttd_tile_150: 30 passed; not applicable: frozen, rebuilt, faults, record
    figures: ... power_mw=226.67 period_ns=6.667 setup_slack_ns=0.88706 hold_slack_ns=0.11684 ...

The channel's worst setup path at 150 MHz is the calibration SRAM's read into its data register (+0.402 ns), and the tile's is a configuration word from ``u_config`` into ``u_channel0/cfg_coef_data[17]`` (+0.887 ns). The tile's path into the channels' ``prst_n`` (release 2.0's worst, +0.473 ns at 7.5 ns) now ends at one register in each channel. Static IR drop: channel 0.094% and 0.106%, tile 0.207% and 0.233% (worst rail, specification's grade and 150 MHz), against 1.5% a level.

Survivors of the mutant draws: in the channel 7 and 8 (registers that are never reset), 26 (an FFT saturation constant that no input reaches, which ``make check-fft-limits`` proves equivalent), 90 and 113 (the tag queue's pop) and 112 (a bank counter bit, review P2). In the tile 0 (a rotator register never reset), 23 and 95 (the clock mux, which the own latency and mode switch check catches), 106 (the tag queue's pop), and at 150 MHz also 111 (the calibration's ``held_valid`` never reset), which the locked bench catches at the specification's periods and the derived bench does not.

Own checks
----------

``make checks CHECK_GRADE=133`` and ``make checks CHECK_GRADE=150``, each 13 of 13 passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification's grade
     - 150 MHz grade
   * - Flat tile setup, hold (ns)
     - +1.218, +0.116
     - +0.385, +0.116
   * - pclk skew in W and N (ns)
     - 0.322, 0.323
     - 0.322, 0.323
   * - sclk skew (ns)
     - 0.140
     - 0.140
   * - pclk insertion in W and N (ns)
     - 3.626, 3.543
     - 3.626, 3.543
   * - Scan capture hold between the roots (ns)
     - +0.199
     - +0.199
   * - Latency in W and N (sclk)
     - 164, 164
     - 164, 164
   * - Shortest pclk pulse through the switch (ns)
     - 3.750
     - 3.334
   * - Least output deadline margin, W, N, switch (ns)
     - 79.21, 118.34, 79.21
     - 69.92, 107.72, 70.05

The latency and pulse figures hold on the RTL, the synthesized and the routed netlists. After the release commit, ``scripts/measure_output_margin.sh`` gained the switch orderings of the review (design review G1): over 48 runs at each grade the least margin is 38.304 ns at 150 MHz (``+quick_hold=15000 +seed=8``) and 45.462 ns at the specification's grade (``+quick_hold=15000 +seed=1``), every run passing, on the same RTL. The insertion delay grew from 3.385 to 3.626 ns against release 2.0, within the 5.1 ns limit.

``make check-bad-inputs`` at each grade: all 18 bad inputs fail as they must, among them the tile's crossing bounds set to 8 ns (``FAIL  ttd_tile_150_w.sdc: a set_max_delay of 8 ns, above the pclk_w period of 6.667 ns at grade 150``) and a bench whose ``pclk_n`` half period was changed (``FAIL  ttd_tile_tb.sv holds '#5.625;' 0 times, not once``). CI (``.ci/run`` in an empty environment, ``CI_CORES=4``) passed on a clean clone of ``a5d05ee`` in 532 s.

Power
-----

From the sign-off power check. The budget figures of the tile are its own part plus four times the channel's budget figure of the same mode, corner and grade, since the command counts each channel at the power of its last whole run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (mW)
     - Release 3.0, specification's grade (mW)
     - Release 3.0, 150 MHz grade (mW)
   * - Channel, mode W, typical corner
     - 41.04
     - 41.42
     - 46.43
   * - Tile with four channels, mode W, typical corner
     - 200.20
     - 202.20
     - 226.67
   * - Channel, mode W, fast corner
     - 50.87
     - 51.32
     - 57.52
   * - Tile with four channels, mode W, fast corner
     - 247.90
     - 250.35
     - 280.64
   * - Channel, mode N, typical corner
     - 24.65
     - 24.84
     - 27.89
   * - Tile with four channels, mode N, typical corner
     - 121.56
     - 122.66
     - 137.72

Both release 2.0 power goals hold at the specification's grade (41.42 against 44.3 mW, 202.20 against 216.8 mW).

Clean checkout
--------------

In a fresh clone of ``0c01017`` with an empty build folder, ``make signoff THREADS=8 SIGNOFF_JOBS=8`` exited 0 after 5,210 s: SIGNOFF PASS for ``ttd_channel`` (29 passed), ``ttd_tile`` (30), ``ttd_channel_150`` (29) and ``ttd_tile_150`` (30), the record check compared and passed at each (the lock check is N/A outside the repository's own folder), and ``make checks`` 13 of 13 at each grade. ``make handoff`` exited 0, with ``LEVEL_MODE.sdc`` and ``LEVEL_150_MODE.sdc`` for each level. The GDS of both levels is byte for byte the working build's (channel ``f0188c1b...``, tile ``9c67f5c5...``)::

    SIGNOFF PASS ttd_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS ttd_tile: 30 passed; not applicable: lock, frozen, rebuilt, faults
    SIGNOFF PASS ttd_channel_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS ttd_tile_150: 30 passed; not applicable: lock, frozen, rebuilt, faults

The release bars, ``signoff run --release`` in the repository, pass at every configuration: ``ttd_channel`` and ``ttd_channel_150`` 30 checks, ``ttd_tile`` and ``ttd_tile_150`` 31 checks.

Not run or open
---------------

Density rules, DRC and LVS inside the SRAM, timing of the mode handover itself, and capture patterns in simulation are not run, as in release 2.0.
