Closure runs: outline goals, whole runs and own checks
======================================================

The locked limits of both levels now carry the frozen outline as a goal on ``die_area_um2``: the channel at most 1,364,000 um2 (2886.72 x 472.50 um) and the tile at most 7,062,200 um2 (3254.88 x 2169.72 um). Both files were copied unchanged into ``signoff/`` (commit ``df687dd``), and the lock check passes in every whole run below. Layouts, views and the RTL are those of the previous sign-off runs; ``make gds views`` found nothing to rebuild.

Whole runs
----------

Every whole run went alone on the machine, at four jobs. The first channel run failed only because ``runs/signoff.csv`` still held the channel's ``bench_min_pclk_pulse_ns``, which the testbench no longer prints (``runs/2026-12-23-clock-root-pulse.rst``). Runs with ``--record`` wrote both levels' figures again without it.

.. list-table::
   :header-rows: 1

   * - Start (UTC)
     - Commit
     - Level
     - Verdict
     - What failed or stayed open
   * - 16:47
     - ``c10ac5a``
     - channel
     - FAIL
     - ``record``: a recorded figure not measured; mutants 26 of 30 and 18 of 20
   * - 17:06
     - ``c10ac5a``
     - tile, ``--record``
     - FAIL
     - ``levels`` (channel FAIL); goal ``bench_min_pclk_pulse_ns`` open
   * - 17:33
     - ``479b528``
     - channel, ``--record``
     - FAIL
     - mutants 25 of 30
   * - 17:59
     - ``da92216``
     - channel, ``--record``, ``patience = 2``
     - FAIL
     - mutants 25 of 30
   * - 18:29
     - ``aff4124``
     - channel, ``--record``
     - FAIL
     - mutants 25 of 30
   * - 18:55
     - ``f13e551``
     - channel, ``--record``
     - OPEN
     - mutants 25 of 30, under its pending row
   * - 19:18
     - ``44a010e``
     - tile, ``--record``
     - OPEN
     - ``levels`` (channel OPEN) and goal ``bench_min_pclk_pulse_ns``, both under pending rows

The channel's full draw caught 26 of 30 in the first run and 25 of 30 in the four after it, on the same RTL and bench. The difference is mutants 21 and 23, the saturation branches of FFT stages 6 and 4, which no operand can reach. In the passing draw the command proves them equivalent and redraws. In the others its proofs end at its frame limit within a second::

   No output failed in 7 frames.  Time =     0.00 sec
   Reached limit on the number of timeframes (8).

Doubling the tools' time-outs (``patience = 2``, commit ``da92216``) changed nothing, since the proof stops at the frame limit and not at a time-out, and it was reverted. The channel's item is listed in ``signoff/pending`` with a reason that starts with ``tool:``, and the own check ``make check-fft-limits`` proves both mutants equivalent with the equivalence checker::

   OPEN  mutants      1 of 2 items passed, 1369 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside); ... [open: tool: ...]
   SIGNOFF OPEN ttd_channel (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

   PASS  mutants      2 of 2 items passed, 1394 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail ttd_channel: build/signoff/ttd_channel/report.json says OPEN [open: listed at the block's level]
   OPEN  goals        6 of 7 items passed, 0 s
           error bench_min_pclk_pulse_ns: this run measured no figure bench_min_pclk_pulse_ns; ... [open: tool: ...]
   SIGNOFF OPEN ttd_tile (not signed off): 28 passed; open: levels, goals; not applicable: frozen, rebuilt, faults, record

The outline goals pass at both levels::

   ttd_channel die_area_um2 pass 1.364e+06 (at most 1.364e+06)      1,363,975 um2
   ttd_tile    die_area_um2 pass 7.0622e+06 (at most 7.0622e+06)    7,062,178 um2

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Channel (18:55 run)
     - Tile (19:18 run)
   * - Setup slack, worst scene (ns)
     - +0.883
     - +1.488
   * - Hold slack, worst scene (ns)
     - +0.133
     - +0.114
   * - Power, workload (mW)
     - 51.36
     - 252.92
   * - Static IR drop
     - 0.10%
     - 0.19%
   * - Port registers from their mean arrival, W and N (ns)
     - 0.083
     - 0.064
   * - Lines and branches covered
     - 100%, 100%
     - 100%, 100%
   * - Mutants, full and control draws
     - 25 of 30 (open), 18 of 20
     - 28 of 30, 18 of 20
   * - Synthesized and placed cells
     - 28,232 and 32,624
     - 21,792 and 27,671

Own checks
----------

``make checks`` ran after the tile's run, at commit ``44a010e``, on the same layouts. The flat tile gave setup +0.803 ns (``w_slow``) and hold +0.114 ns (``w_fast``), ``pclk`` skew 0.278 ns in W and 0.277 ns in N with an insertion delay of 2.914 ns, and ``sclk`` skew 0.059 ns. The latency check gave 164 ``sclk`` in both modes and a shortest processing root phase of 3.750 ns in the switch run, on the RTL and on both netlists.

All ten own checks passed (``checks: 10 passed, 0 failed``, 17 minutes), the new ``check-fft-limits`` included::

   mutant 21: equivalent to the original stage
   mutant 23: equivalent to the original stage
   unreachable FFT saturation: PASS

``make check-bad-inputs`` then ran every check on its bad input, and each failed with its expected line (``check-bad-inputs: every check failed on its bad input``), the FFT limits check with ``FAIL  fft_limit_upper_removed.patch: not equivalent to the original stage 6``.

CI
--

``.ci/run`` with an empty ``HOME`` on a clean clone of commit ``44a010e`` passed all 6 steps in 10 min 28 s, the tile's bench, coverage and mutant checks included.
