Where the time goes at 150 MHz
==============================

Before any RTL change, the routed release 2.0 layouts were timed at the 150 MHz grade, and release 2.0's RTL was placed and globally routed again at that grade with the flow's new estimates (slow-corner wire capacitance, ``runs/2026-12-24-grade-150-flow.rst``). ``flow/path_classes.tcl`` wrote the worst late path to every endpoint under a slack bound in mode W at the slow corner, once with each grade's periods, and ``scripts/path_classes.py`` grouped them by class and unit. Depth counts cells on the path, the launch register included, and skew is the capture clock's latency less the launch clock's.

Release 2.0 layouts at 6.667 ns
-------------------------------

Routed layouts of commit ``10962dd``, read with the final stage's slow parasitics (the sign-off's slow extraction gave -0.224 ns and -0.360 ns for the same layouts). Endpoints under +0.1 ns: 580 in the channel and 21 in the tile.

.. list-table::
   :header-rows: 1

   * - Class, unit
     - Endpoints
     - Failing
     - Slack 150 (ns)
     - Slack 133 (ns)
     - Depth
     - Cells (ns)
     - Skew (ns)
   * - Channel, ``u_fft.u_stage2`` into ``u_fft.u_twiddle64_multiply``
     - 35
     - 35
     - -0.303
     - +0.530
     - 29
     - 5.96
     - -0.223
   * - Channel, within ``u_calibration.u_multiply``
     - 29
     - 29
     - -0.283
     - +0.550
     - 32
     - 5.79
     - -0.258
   * - Channel, ``u_rotator`` into its vector stages
     - 35
     - 35
     - -0.267
     - +0.566
     - 30
     - 5.71
     - -0.197
   * - Channel, ``u_calibration.u_sram`` into the multiply
     - 18
     - 18
     - -0.238
     - +0.595
     - 32
     - 5.71
     - -0.280
   * - Channel, FFT stages 1 to 4 and the W16 multiply (eight classes)
     - 300
     - 269
     - -0.223 to -0.122
     - +0.610 to +0.711
     - 25 to 38
     - 5.55 to 5.77
     - -0.254 to -0.213
   * - Channel, reset distribution (recovery from ``prst_n``, six units)
     - 71
     - 56
     - -0.142
     - +0.691
     - 19
     - 3.99
     - -0.281
   * - Tile, into a channel's ``prst_n``
     - 4
     - 4
     - -0.334
     - +0.499
     - 14
     - 1.67
     - -2.089
   * - Tile, ``u_ifft.u_stage4`` into ``u_ifft.u_twiddle64_multiply``
     - 15
     - 3
     - -0.200
     - +0.633
     - 26
     - 5.80
     - -0.366

Wires cost almost nothing on these paths (under 0.05 ns each, the longest 876 um). The arithmetic paths are 25 to 38 cells deep at 5.5 to 6.0 ns of cells, because repair at 7.5 ns stopped once the period was met: the worst multiply runs through ``sg13g2_inv_1`` cells that drive 4 to 8 loads at 0.3 to 0.4 ns each. The tile's path into ``prst_n`` has 2.75 ns of setup at the pin, which is the channel's whole reset tree (a chain of slew buffers and a hold delay cell behind the port), and the skew of -2.089 ns is the channel's clock latency that the view counts at its pin.

Release 2.0's RTL placed and routed at 6.667 ns
-----------------------------------------------

Global route of commit ``e7a38bc`` (the tile with the floorplan of commit ``6f7e8e7``), estimates at the slow corner's capacitance, bound +0.5 ns:

.. list-table::
   :header-rows: 1

   * - Class, unit
     - Endpoints under +0.5 ns
     - Slack 150 (ns)
     - Slack 133 (ns)
     - Depth
     - Cells (ns)
   * - Channel, ``u_calibration`` into its multiply
     - 34
     - +0.335
     - +1.168
     - 25
     - 5.19
   * - Channel, within ``u_fft.u_stage2``
     - 27
     - +0.340
     - +1.173
     - 28
     - 5.15
   * - Channel, ``u_rotator`` into its vector stages
     - 42
     - +0.341
     - +1.174
     - 31
     - 5.30
   * - Channel, the calibration SRAM's read into ``rd_data``
     - 29
     - +0.359
     - +1.192
     - 0
     - 0
   * - Channel, twelve more arithmetic classes
     - 90
     - +0.357 to +0.449
     - +1.190 to +1.282
     - 26 to 34
     - 4.89 to 5.24
   * - Tile, ``u_ifft.u_stage4`` into its twiddle multiply
     - 12
     - +0.331
     - +1.164
     - 24
     - 5.20
   * - Tile, into a channel's ``prst_n``
     - 2
     - +0.336
     - +1.169
     - 13
     - 1.60 (2.03 setup at the pin)

No endpoint of either level is under +0.1 ns at global route, so the table of failing and near-failing endpoints that the plan asked for is empty at this stage, and the classes above are the ones nearest to it. The channel's reset distribution has more than +0.5 ns. Repair at 6.667 ns brought the worst arithmetic paths from about 5.7 to about 5.2 ns of cells with larger drivers. The only class that repair reached through buffering alone, and not at its cause, is the reset into ``prst_n``.

Flat
----

Read flat across the hierarchy (``make check-flat-timing CHECK_GRADE=150``: the tile's and the channels' routed netlists with their parasitics), the release 2.0 layouts miss setup in mode W at the slow corner by 0.334 ns at 1,764 endpoints, every one of them on the reset from ``u_clocking.u_process_cross_reset.stage2`` through each channel's reset tree into the ``RESET_B`` pins of its processing registers. That is the class that the channel's view shows as 2.75 ns of setup at ``prst_n``, seen register by register: flat, the reset tree is the path. The arithmetic classes inside the channels appear flat as in the channel's own timing. On the release 3.0 layouts the flat check passes at both grades (``runs/2026-12-24-release-3.0.rst``).

Runs
----

``runs.csv`` rows ``2026-12-24-grade-150-paths``. The JSON path files and the full tables stay in the build folder and are not committed.
