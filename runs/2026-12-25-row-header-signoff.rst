Row header: sign-off of the changed tile
========================================

``signoff/ttd_tile_row.toml`` and ``signoff/ttd_tile_row_150.toml`` include the locked ``ttd_tile.limits.toml``, take the patched RTL as the design (``designs/ttd_tile_row*.json``) and its synthesis as ``files.synth``, and add a ``[frozen]`` table whose start is the routed release 4.0.1 tile, a goal of 2 cells added and a goal on power. The row header bench runs as their extra bench.

The frozen check
----------------

``signoff/ttd_tile_row.toml`` and ``signoff/ttd_tile_row_150.toml`` hold placement, clock tree, ports, pins and outline to the routed release 4.0.1 DEF. The fill cells that the gates replace are not compared, so no ``except`` entry is needed (a first configuration that listed the six fill cells failed with "6 frozen.except names that match no change"). The check gives 2 cells added, 0 removed, resized or moved, and 7 nets rerouted. On a bad input, a copy of the changed DEF with ``_24161_`` moved one site east (0.48 um) and a copy of the configuration that names it, ``signoff run ... --only frozen`` failed as it must::

   FAIL  frozen       4 of 5 items passed, 33 s
           fail placement: 1 changes: _24161_ (was 1374.24 1126.44 MX, is 1374.72 1126.44 MX)

Whole runs
----------

.. list-table:: Whole runs with ``--record`` (release 4.1 against release 4.0.1)
   :header-rows: 1

   * - Figure
     - Release 4.1
     - Release 4.0.1
     - Release 4.1, 150 MHz
     - Release 4.0.1, 150 MHz
   * - Verdict
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 30 checks
   * - Setup, hold (ns)
     - +1.526, +0.123
     - +1.526, +0.123
     - +0.693, +0.123
     - +0.693, +0.123
   * - Power, mode W, typical corner (mW)
     - 197.745
     - 197.743
     - 221.674
     - 221.672
   * - Equivalence with the synthesized patched RTL, and with the patched RTL
     - pass, pass (64 random runs for 182 of 4,220 registers' next states)
     - pass, pass
     - pass, pass
     - pass, pass
   * - Coverage, mutants
     - 100%, 100%; 93.3% and 85%
     - 100%, 100%; 93.3% and 85%
     - the same
     - the same
   * - Latency, cells, die
     - 164, 164; 21,115 placed cells + 2; 7,042,390 um2
     - 164, 164; 21,115; 7,042,390 um2
     - the same
     - the same

The new check is ``frozen``. The size check counts the synthesized patched RTL, 20,943 cells, where release 4.0.1's synthesis gave 21,115. The routed tile keeps every cell of release 4.0.1 and adds 2.

Power rises by 0.0017 mW at the specification's grade and 0.0020 mW at the 150 MHz grade. The two gates draw 0.0007 mW themselves (0.00067 and 0.00075 mW), the drivers of the five nets that their inputs load draw 0.0008 and 0.0009 mW more, and the rest (0.0003 mW) is the longer wires of the rerouted nets. The configurations hold power at 197.75 and 221.68 mW, release 4.0.1's figures with that draw.

.. list-table:: Power for the chip's budget, tile with four channels (mW), from ``signoff/ttd_tile_row*_budget_*.toml`` with ``--only power``
   :header-rows: 1

   * - Figure
     - Release 4.1
     - Release 4.0.1
     - Release 4.1, 150 MHz
     - Release 4.0.1, 150 MHz
   * - Mode W, fast corner
     - 245.01 (tile's own part 44.109, +0.002)
     - 245.01 (44.107)
     - 274.65 (49.462, +0.002)
     - 274.65 (49.460)
   * - Mode N, typical corner
     - 120.30 (22.934, +0.001)
     - 120.30 (22.933)
     - 135.06 (25.754, +0.001)
     - 135.06 (25.753)

The budget runs count each channel at the power of the channel's last whole run (40.505 mW in the release 4.1 runs, 45.403 mW in release 4.0.1's), so the table takes the tile's own part, the total less four times that figure, and adds its change to release 4.0.1's budget figure. The channel is unchanged.

From the release run of ``signoff/ttd_tile_row_150.toml`` (``signoff run --release``), its checks of the change and its verdict::

   PASS  equiv        6 of 6 items passed, 110 s
   PASS  frozen       5 of 5 items passed, 166 s
   PASS  slack        69 of 69 items passed, 289 s
   PASS  power        5 of 5 items passed, 514 s
   PASS  drc          3 of 3 items passed, 567 s
   PASS  lvs          11 of 11 items passed, 579 s
   PASS  rtl          7 of 7 items passed, 654 s
   PASS  mutants      2 of 2 items passed, 969 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ttd_tile_row_150: 32 passed; not applicable: rebuilt, faults

The release run of ``signoff/ttd_tile_row.toml`` ended ``SIGNOFF PASS ttd_tile_row: 32 passed; not applicable: rebuilt, faults``.
