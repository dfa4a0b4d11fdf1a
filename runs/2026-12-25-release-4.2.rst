Release 4.2
===========

Release 4.2 takes the row header of release 4.1 into the sources and mends five faults of the configuration path, the reset release and the clock mux (``runs/2026-12-25-config-reset-faults.rst``). Both levels were built with ``make gds views THREADS=8`` at the 150 MHz grade. The channel's RTL is unchanged, and its GDS is release 4.0.1's byte for byte (``fb9796aa...``). The tile was laid out again: 21,877 synthesized cells, the 16-entry configuration FIFO in the spine, which grows by two rows to 204.12 um, and the plain channels between the stacked strips narrowed from 20.16 to 16.38 um, so the die is 3242.88 x 2169.72 um, smaller than release 4.1's 3245.76 x 2169.72 um. The flow's last report at the 150 MHz grade::

   scene         setup_wns  setup_tns   hold_wns   hold_tns
   w_slow            0.658      0.000      0.335      0.000
   w_fast            3.196      0.000      0.129      0.000
   n_slow            2.240      0.000      0.335      0.000
   shift_fast        4.619      0.000      0.129      0.000

Global routing had no overflow and detailed routing no violation.

Sign-off
--------

Whole runs with ``--record`` on the layouts built at ``122b58f``, with the configurations of ``3ef157d``, in the order channel, tile, channel at 150 MHz, tile at 150 MHz, so that each tile counts the channel of its own grade::

   SIGNOFF PASS ttd_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ttd_tile: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS ttd_channel_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ttd_tile_150: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Channel
     - Tile
     - Channel, 150 MHz
     - Tile, 150 MHz
   * - Setup, hold (ns)
     - +1.164, +0.109
     - +1.471, +0.124
     - +0.331, +0.109
     - +0.638, +0.124
   * - Power, mode W, typical corner (mW)
     - 40.48
     - 198.26
     - 45.37
     - 222.25
   * - Static IR drop
     - 0.080%
     - 0.202%
     - 0.090%
     - 0.227%
   * - Mutants, full and control draws
     - 90%, 90%
     - 90%, 90%
     - 90%, 90%
     - 90%, 90%

The tile's draw left survivors 0 (rotator register without reset, proved by ``make prove-unreset``), 24 (clock mux acknowledge, caught by the own latency and mode switch check), 26 (``config_ready`` held at 1, caught by ``make check-coef-backlog``, written after these runs), 104 (tag queue) and 110 (FFT bank select without reset). Power for the chip's budget, from ``--only power`` runs of ``signoff/ttd_*budget_*.toml`` taken after the whole runs, with each tile's own part (its figure less four times the 45.37 mW of the channel's last whole run) plus four times the channel's budget figure: mode W at the fast corner 245.67 mW (channel 50.19 mW) and 275.38 mW at 150 MHz (56.26 mW), mode N at the typical corner 121.41 mW (24.48 mW) and 136.31 mW (27.49 mW).

Two earlier tile runs failed and were stopped. The first failed ``exceptions`` on a bound into the sample crossing synchronizer's input, which had no clocked path after the reset change, and ``coverage`` on a monitor file that the reset bench includes and the configuration named again. The second failed ``mutants``, because the reset bench reads the channels' configuration ports inside the tile, which the mutant builds do not keep, so it left the sign-off's extra benches.

Own checks
----------

``make checks`` at each grade on the same layouts: 23 of 24 at the specification's grade, 23 of 24 at the 150 MHz grade. ``check-output-margin`` fails at both (``runs/2026-12-25-switch-margin.rst``). The clock mux unit test waited 200 ns for the selected clock, less than the hold, and failed in the first run at 133 MHz; after its fix (``125077b``) it passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification's grade
     - 150 MHz grade
   * - Skew (pclk W, pclk N, sclk) and insertion (W, N), ns
     - 0.267, 0.198, 0.142; 3.418, 3.389
     - the same
   * - Flat timing, setup and hold (ns)
     - +1.089, +0.114
     - +0.256, +0.114
   * - Scan capture hold between the roots (ns)
     - +0.145, no register to mask
     - +0.145
   * - Latency W and N (sclk), shortest pclk pulse (ns)
     - 164 and 164, 3.750
     - 164 and 164, 3.334
   * - Hand-off read-back, largest difference (ns)
     - 0.075
     - 0.075
   * - Clear after the last edge at the coefficient SRAMs (ns)
     - +7.238
     - +6.405
   * - Output deadline margin, least (ns)
     - 20.43, ``output_overrun`` fired
     - 18.22

The skew, insertion delay and scan capture hold are worse than release 4.1's (0.144, 0.077, 3.158 and 3.190 ns, +0.186 ns) and within their limits, and power rises by 0.5 mW at each grade with the 16-entry FIFO and the new registers.

``make check-bad-inputs`` at the 150 MHz grade: 31 bad inputs failed as they must, then the run stopped on the release 4.0.1 tile of the row series check, which the bench refused for the form of its module line (``the check failed for another reason``). With the netlist in the routed form (``e7bc030``) that tile fails the series run with 858 errors, as it must, and the six bad inputs of the reset order and clear timing checks fail as they must. The bad inputs of the reset, coefficient backlog and FIFO reversal benches run inside their own checks.

At the specification's grade ``make check-bad-inputs`` exited 0 after 38 bad inputs failed as they must, the reset ones included.

CI (``.ci/run``) passed on a clean clone of the release commit ``3a3b186`` in 468 s, 7 steps of 7, and on one of ``ebdc017`` in 549 s.

Not run: ``make signoff`` from a clean checkout, and the release bars (``signoff run --release``).
