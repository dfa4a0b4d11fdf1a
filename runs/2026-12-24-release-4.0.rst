Release 4.0
===========

Release 4.0 recovers standard-cell area at fixed function and lays both levels out again on outlines derived at 52% starting utilization. Its design files are those of commit ``71c9192``: the three-product complex multiplies (``runs/2026-12-24-three-product-multiply.rst``), one bank counter per transform (``runs/2026-12-24-bank-counter.rst``), the outlines derived again (specification, section Release 4.0), and wire estimates fitted to the sign-off's extraction (``runs/2026-12-24-estimate-fit.rst``). Both levels were built with ``make gds views THREADS=8`` at the 150 MHz grade.

Where the area went
-------------------

.. list-table:: Synthesized cells with scan twins, 150 MHz grade (um2)
   :header-rows: 1

   * - Level or region
     - Release 3.0
     - Release 4.0
   * - Channel
     - 516,726 (29,571 cells)
     - 503,461 (28,289 cells)
   * - Tile's own cells
     - 451,467 (22,397 cells)
     - 434,652 (21,121 cells)
   * - Tile column
     - 368,057
     - 351,358
   * - Tile spine
     - 83,338
     - 83,294

The sign-off's size check counts 28,287 and 21,115 cells, 134,263 in all with four channels. The outlines follow at 52%: the channel at 2884.80 x 472.50 um (51.99%, 907 um2 less die than release 3.0) and the tile at 3245.76 x 2169.72 um (column 51.93%, spine 48.64%, 19,788 um2 less). Run on release 3.0's layouts, the new die goals fail, as they must::

   FAIL  goals        1 of 3 items passed, 0 s
           fail die_area_um2: 1.364e+06 (at most 1.3631e+06)
   FAIL  goals ...
           fail die_area_um2: 7.0622e+06 (at most 7.0424e+06)

Both global routes ended with no overflow, and detailed routing left no violation at either level.

Sign-off
--------

The whole runs with ``--record`` were made inside the repository's own folder, the channel and then the tile at the specification's grade, then at the 150 MHz grade, one at a time.

.. list-table::
   :header-rows: 1

   * - Figure
     - Channel
     - Tile
     - Channel, 150 MHz
     - Tile, 150 MHz
   * - Verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - Setup slack (ns)
     - +1.164
     - +1.430
     - +0.331
     - +0.597
   * - Hold slack (ns)
     - +0.109
     - +0.120
     - +0.109
     - +0.120
   * - Power, mode W, typical corner (mW)
     - 40.50
     - 197.72
     - 45.40
     - 221.65
   * - Static IR drop, worst rail
     - 0.080%
     - 0.262%
     - 0.090%
     - 0.294%
   * - Mutants, full and control draws
     - 90% and 90%
     - 93.3% and 85%
     - 90% and 90%
     - 93.3% and 85%

Power is below release 3.0's at every level and grade (channel 41.42 and 46.43 mW, tile 202.20 and 226.67 mW). The channel's worst setup path at 150 MHz runs from ``u_calibration.delayed_im[1]`` into the three-product registers, and the tile's from a channel's rotator output into ``u_bin_sum`` (review finding Q1).

The budget runs (``signoff/ttd_*budget_*.toml``, ``--only power``) counted each channel at the 45.40 mW of the channel's last whole run, so the tile's budget figure is its own part plus four times the channel's budget figure of the same mode, corner and grade.

.. list-table:: Power for the chip's budget (mW)
   :header-rows: 1

   * - Figure
     - Channel
     - Tile with four channels
     - Channel, 150 MHz
     - Tile, 150 MHz
   * - Mode W, fast corner
     - 50.23
     - 225.69 - 4 x 45.40 + 4 x 50.23 = 244.98
     - 56.30
     - 231.04 - 4 x 45.40 + 4 x 56.30 = 274.62
   * - Mode N, typical corner
     - 24.34
     - 204.53 - 4 x 45.40 + 4 x 24.34 = 120.29
     - 27.33
     - 207.35 - 4 x 45.40 + 4 x 27.33 = 135.05

Release 3.0 gave 250.35 and 122.66 mW at the specification's grade and 280.64 and 137.72 mW at 150 MHz.

Global route against sign-off
-----------------------------

The tile's worst sign-off path at each grade, timed at global route with the fitted estimate, in the flow's final report and at sign-off (mode W, slow corner):

.. list-table::
   :header-rows: 1

   * - Path
     - Global route (ns)
     - Flow's final report (ns)
     - Sign-off (ns)
   * - ``u_channel0`` into ``u_bin_sum.sum_i[12]``, 150 MHz grade
     - +0.669
     - +0.636
     - +0.597
   * - The same path, specification's grade
     - +1.502
     - +1.469
     - +1.430

Global route now reads the tile's worst path within 0.07 ns of the sign-off at both grades, against 0.60 ns in release 3.0, where the worst path was a configuration word into ``u_channel0`` (+1.490 ns at global route and +0.887 ns at sign-off). That configuration path reads +1.631 ns at global route and +1.877 ns in the flow's final report of release 4.0, because its register now stands nearer the channel.

Survivors
---------

The draws are the same at both grades. The channel caught 27 of 30 and 18 of 20, the tile 28 of 30 and 17 of 20.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Covered by
   * - channel 8
     - ``u_reader.macro_valid`` never reset
     - open, the proof of ``make prove-unreset`` ends without a verdict
   * - channel 24, 26
     - FFT saturation limits that no input reaches (stages 6 and 4)
     - ``make check-fft-limits`` proves both
   * - channel 90, 112; tile 105
     - tag queue ``pop`` stuck or inverted
     - ``make check-tag-queue`` proves them under the channel's frame order
   * - tile 0
     - ``y_out`` of ``g_vector[7]`` never reset
     - open, proof undecided
   * - tile 23, 95
     - clock mux handshake
     - the own latency and mode switch check
   * - tile 111
     - ``u_channel2.u_fft.bank_select`` never reset (new logic)
     - ``tests/unit/fft64_reset_tb.sv`` in ``make check-units``: no difference over 11,891 cycles at every counter value; the proof ends undecided (exit 2 after 829 s)

Release 3.0's tile mutant 111 (``held_valid`` without reset) is caught at both grades by the held write bench, and the channel's 7 and 113 are no longer drawn as survivors.

Own checks
----------

``make checks CHECK_GRADE=133`` and ``CHECK_GRADE=150`` each gave 14 of 15 passed. The hand-off check failed at both grades, on the tile in mode W at the typical corner::

   ttd_tile     w      typ    setup     +3.5061    +3.6353    -0.1292
   FAIL  ttd_tile w typ: setup slack +3.5061 ns read back, +3.6353 ns at sign-off
   FAIL  ttd_tile w typ: setup slack +2.6731 ns read back, +2.8023 ns at sign-off

The worst path there is ``u_channel3`` into the scan output ``scan_out[18]``, whose output budget the hand-off SDC refers to the clock pin of ``u_ifft.u_stage6.g_banked.g_bank[6].delay_re[0][0]``, the register that the flow's session picked as nearest the mean arrival. At the typical corner it arrives 0.24 ns earlier than ``u_ifft.u_stage5.g_banked.g_bank[6].delay_im[0][9]``, which the sign-off's typical session picks, less 0.08 ns of reconvergence credit. Two fixes were tried and not kept: constraints written once the three corners had their parasitics (0.150 ns apart) and constraints written for each corner in a session of its own with its parasitics (0.150 ns apart, because the flow's timer and the sign-off's still pick different registers at the typical corner). Every other level, mode and corner agrees within 0.090 ns. The item stands in ``signoff/pending``.

.. list-table:: Own checks of release 4.0
   :header-rows: 1

   * - Figure
     - Specification's grade
     - 150 MHz grade
   * - Flat tile setup, hold (ns)
     - +1.089, +0.114
     - +0.256, +0.114
   * - pclk skew W and N, sclk skew, insertion W and N (ns)
     - 0.145, 0.145, 0.084, 3.150, 3.181
     - the same
   * - Scan capture, worst hold between the roots (ns)
     - +0.190, no register to mask
     - +0.190
   * - Latency, W and N (sclk), RTL, synthesized and routed
     - 164, 164
     - 164, 164
   * - Shortest processing pulse (ns)
     - 3.750
     - 3.334
   * - Scan shift, reset (RTL and netlist), antenna, FFT limits, units, held write, tag queue
     - pass
     - pass

The output deadline margins of the release 4.0 RTL were measured by the review with ``scripts/measure_output_margin.sh``: 79.21, 118.34 and 79.21 ns in W, N and the switch run at the specification's grade and 69.92, 107.72 and 70.05 ns at 150 MHz, and 45.46 and 38.30 ns in the worst of 48 switch orderings, the same as release 3.0, since no register was added. The worst orderings leave 25.5 and 18.3 ns over the 20 ns of the four handshake bounds.

``make check-bad-inputs`` failed every one of its 23 bad inputs as it must, at both grades, after the clock bad input was made to load the leaf net with 4 pF: with 1 pF the release 4.0 tree, at 0.145 ns of skew, stayed within the limit (0.321 ns), so that bad input passed the check once.

Clean checkout
--------------

A fresh clone of the repository at the release commit ``4ec300d``, outside the repository's folder, ran ``make signoff THREADS=8 SIGNOFF_JOBS=8``. It built both levels and gave SIGNOFF PASS at all four configurations (29, 30, 29 and 30 checks passed), with the record check comparing the figures above and passing, and the lock check not applicable outside the repository's folder. The GDS of both levels was byte for byte the working build's (channel ``fb9796aa...``, tile ``4b20ade7...``). Its own checks gave 14 of 15 at each grade, the hand-off check failing with the same figures as in the repository (+3.5061 against +3.6353 ns and +2.6731 against +2.8023 ns), so ``make signoff`` exited 2 after 6,090 s, builds included. ``make handoff`` then passed.

A fresh clone of ``cb1d219`` passed ``.ci/run`` with an empty environment and ``CI_CORES=4`` in 631 s. The release bars (``signoff run --release``) were not run for release 4.0, because ``signoff/pending`` holds the hand-off row.
