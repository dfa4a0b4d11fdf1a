Release 1.0.1
=============

Release 1.0.1 adds the spare groups to both levels (``runs/2026-12-24-spare-cells.rst``), takes the shortest-pulse goal out of the tile's limits as locked, times scan capture (``runs/2026-12-24-scan-capture.rst``), gives power figures for the chip's budget (``runs/2026-12-24-power-corners.rst``) and states the channel's mutant row as its proof logs show it (``runs/2026-12-24-channel-mutant-proofs.rst``). The layouts were built from commit ``d1b3dad`` with ``make gds views THREADS=4`` in 3 minutes 16 seconds. Later commits up to the release changed the sign-off files, the own checks and the documents, but no input of a layout stage.

Whole runs with ``--record``
----------------------------

``signoff run signoff/ttd_channel.toml -j 4 --record`` and then the same for the tile, one at a time, with only short editing work beside them. The channel took 49 minutes (the mutant check alone 1,501 s), the tile 31.

::

   ttd_channel:
   OPEN  mutants      1 of 2 items passed, 1501 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   SIGNOFF OPEN ttd_channel (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

   ttd_tile:
   PASS  mutants      2 of 2 items passed, 1433 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail ttd_channel: build/signoff/ttd_channel/report.json says OPEN [open: listed at the block's level]
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF OPEN ttd_tile (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

The tile's goals check now passes: its six goals are throughput, the latency in both modes, their difference and the outline. Before, it was open on ``bench_min_pclk_pulse_ns``, which no sign-off testbench could print, and that row is no longer in ``signoff/pending``.

.. list-table:: Sign-off figures, release 1.0 against release 1.0.1
   :header-rows: 1

   * - Figure
     - Channel 1.0
     - Channel 1.0.1
     - Tile 1.0
     - Tile 1.0.1
   * - Setup, worst mode and corner (ns)
     - +0.665
     - +0.782
     - +1.120
     - +0.574
   * - Hold, worst mode and corner (ns)
     - +0.127
     - +0.129
     - +0.107
     - +0.093
   * - Placed cells
     - 32,624
     - 33,020
     - 27,697
     - 27,661
   * - Power, workload, typical (mW)
     - 52.13
     - 52.15
     - 256.38
     - 255.14
   * - Static drop, worst rail
     - 0.10%
     - 0.10%
     - 0.15%
     - 0.17%
   * - Port registers from their mean, functional clocks (ns)
     - 0.083
     - 0.079
     - 0.104
     - 0.077
   * - Mutants, full and control draws
     - 25 of 30, 18 of 20
     - 25 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - DRC, router violations, LVS opens and shorts
     - 0, 0, 0 and 0
     - 0, 0, 0 and 0
     - 0, 0, 0 and 0
     - 0, 0, 0 and 0

Both runs rewrote their rows of ``runs/signoff.csv``.

Own checks
----------

``make checks THREADS=4`` on the same layouts passed all twelve checks, the capture timing check among them. Their figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.0.1
   * - Flat timing, worst setup and hold (ns)
     - +0.610, +0.105
     - +0.633, +0.089
   * - Flat clocks, pclk skew in W and N (ns)
     - 0.325, 0.324
     - 0.340, 0.340
   * - Flat clocks, pclk insertion delay in W and N (ns)
     - 3.323, 3.222
     - 3.059, 3.041
   * - Flat clocks, sclk skew (ns)
     - 0.101
     - 0.293
   * - Latency in W and N, shortest processing pulse
     - 164, 164, 3.750 ns
     - 164, 164, 3.750 ns
   * - Scan capture, worst hold between the roots (ns)
     - not timed
     - +0.149, no register to mask

The ``sclk`` skew of the flat tile rose from 0.101 to 0.293 ns, within the specification's 0.8 ns, because the tile's tree was built again on the placement with the spares. The port registers of each level stay within 0.08 ns of their mean.

``make power-figures THREADS=4`` gave 270.69 mW in mode W at the typical corner, 334.63 mW at the fast corner and 180.59 mW in mode N at the typical corner for the flat tile on the sustained window.

Not run for this record: ``signoff run --release``, the density rules, DRC and LVS inside the SRAM, timing of the mode handover, and a capture pattern in simulation.

From a clean checkout
---------------------

Release 1.0.1 is commit ``f1b5da4``. It was cloned into a new folder with an empty build folder and run with ``make signoff THREADS=4`` and then ``make handoff THREADS=4``, 74 minutes in all. The machine ran the whole runs of release 1.1 and its own clean checkout beside it (load average 10 to 13 on 15 cores).

::

   SIGNOFF OPEN ttd_channel (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN ttd_tile (not signed off): 29 passed; open: levels; not applicable: lock, frozen, rebuilt, faults
   checks: 12 passed, 0 failed

The record check passed at both levels, and every figure of both reports equals that of the whole runs above but the simulation time of the RTL. The GDS of both levels is byte for byte that of the working build (SHA-256 ``805007c549b8a7b6...`` for the channel, ``5b5c588ca1af139c...`` for the tile). The channel's proofs of mutants 21 and 23 ended at the frame limit again, the fourth whole run to do so. ``make handoff`` then had only the views left to copy, and the hand-off read-back of ``make checks`` passed. The lock check had no lead's folder beside the clone and was N/A; the same files beside it pass ``signoff run --only lock`` at both levels.
