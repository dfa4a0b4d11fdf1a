Release 2.0: banked delay lines
===============================

Release 2.0 splits the FFT's and the IFFT's delay lines of depth 8 and more into banks under their own clock gates (specification, section Release 2.0), on the function of release 1.1 and the outlines of release 1.0.1. Both levels were laid out again with ``make gds views THREADS=8`` from commit ``9004cda``, and the sign-off command was run on them check by check with its own ``--out``: ``--only slack,electrical,clocks,power`` on each level, and ``--only power`` with the budget configurations. The locked testbench passed on both levels' RTL (``--only lock,design,bench``), with latency 164 in modes W and N.

Power
-----

.. list-table::
   :header-rows: 1

   * - Figure, sign-off power check
     - Release 1.1 (mW)
     - Release 2.0 (mW)
     - Change
   * - Channel, mode W, typical corner
     - 52.13
     - 41.04
     - -21.3%
   * - Tile with four channels, mode W, typical corner
     - 255.06
     - 200.20
     - -21.5%
   * - Tile's own cells, mode W, typical corner
     - 46.53
     - 36.03
     - -22.6%
   * - Tile with four channels, mode W, fast corner (budget)
     - 315.41
     - 247.90
     - -21.4%
   * - Tile with four channels, mode N, typical corner (budget)
     - 155.86
     - 121.56
     - -22.0%

The tile's figures with channels add four times the channel's figure of the same mode and corner to the tile's own, as the tile's whole run does in mode W at the typical corner (release 1.1: 46.53 + 4 x 52.13 = 255.06 mW). The goals are 44.3 mW and 216.8 mW. On a trial layout before the outline was frozen, the channel's delay-line flip-flops fell from 14.63 to 4.60 mW and the clock tree buffers from 7.22 to 5.49 mW, while the combinational cells rose by 0.34 mW.

Timing
------

Sign-off, slow corner with OCV for setup and every corner for hold, all modes (``--only slack``):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup 1.1 (ns)
     - Setup 2.0 (ns)
     - Hold 1.1 (ns)
     - Hold 2.0 (ns)
   * - Channel
     - +0.782
     - +0.609
     - +0.129
     - +0.107
   * - Tile
     - +0.574
     - +0.473
     - +0.093
     - +0.089

The channel's worst path moved into the FFT (``u_fft.u_stage2.out_im[17]`` into ``u_twiddle64_multiply.product_ir[33]``). On the second layout, with the same channel, the review read 0.815 ns of slack on the worst path through a bank multiplexer.

The tile's worst path of release 1.0.1, from ``u_block_framing.frame_tag[0]`` to ``u_channel3``, ran through five ``sg13g2_buf_1`` at 0.47 to 0.58 ns slew, 3.05 ns of buffers, at +1.009 ns in the flow and +0.574 ns at sign-off. Its cause is the slew repair's buffer choice: each ``buf_1`` drove 74 to 91 fF of spine wire. The tile's slew repair now leaves ``sg13g2_buf_1`` out (``repair_dont_use`` in ``flow/ttd_tile.tcl``), and the tile keeps 65 such repair buffers where release 1.0.1 had 1,086. On the first release 2.0 layout, which still allowed ``buf_1``, the repair happened to take ``buf_4`` and the path had +2.41 ns. The tile's worst path is now the processing reset from ``u_clocking.u_process_cross_reset.stage2`` into ``u_channel2``'s ``prst_n`` at +0.473 ns, through the tile's reset tree and the channel's 2.8 ns setup time at ``prst_n``, which holds the channel's own reset tree. That path is a listed weakness.

The gap between the flow's and the sign-off's setup slack came from parasitics. On the tile's reset path of the first layout the flow read +0.431 ns and sign-off +0.282 ns. Stage by stage, the launch clock arrived 0.126 ns later at sign-off (3.361 against 3.235 ns), the data path took 0.045 ns longer and the capture clock 0.021 ns, while the clock pessimism removal (0.129 ns) and the channel's setup time (2.817 ns) were equal. The capacitances of the sign-off's slow-corner extraction were 6 to 7% above the flow's, because the flow timed every corner with the nominal extraction. The flow's final report now reads each corner's scaled parasitics (``flow/final.tcl``, from ``flow/corner_spef.py``), and on that layout it read +0.275 ns against sign-off's +0.282 ns. On the final layout the flow reads +0.499 ns for the tile and +0.530 ns for the channel, against +0.473 and +0.609 ns at sign-off. Repair in the flow still estimates with the nominal layer values, so its margins at global route are about 0.15 ns optimistic on long tile paths. This is listed.

Layout
------

Both outlines are release 1.0.1's (``frozen_die`` in the level settings): channel 2886.72 x 472.50 um, tile 3254.88 x 2169.72 um. The channel's standard cells grew by 659 cells and 7,318 um2, so its starting utilization is 52.47%, and the tile's column is at 53.47%. Global routing left no overflow in the channel and 7 in the tile (3 in release 1.1). Detailed routing ended with 0 violations at both levels.

Whole runs
----------

``signoff run signoff/ttd_channel.toml --record -j 6`` on the release 2.0 layout (commit ``7ae0615``, same design files as ``9004cda`` with the corrected checks) ended::

   PASS  mutants      2 of 2 items passed, 550 s
   PASS  drc          3 of 3 items passed, 1056 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS ttd_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=41.043 period_ns=7.5 setup_slack_ns=0.60937 hold_slack_ns=0.10655 ...

The channel is signed off. The mutant draw of the new stage text caught 26 of 30 (bar 26) and 17 of 20 in control logic (bar 14). The command noted that nothing failed under the pending row of the channel's mutants, so the row was removed. Survivor 111 is a bank counter bit that only permutes the banks (review P2). The record check wrote the run's 15 figures to ``runs/signoff.csv``.

``signoff run signoff/ttd_tile.toml --record -j 6`` then ended::

   PASS  drc          3 of 3 items passed, 1151 s
   PASS  mutants      2 of 2 items passed, 1203 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS ttd_tile: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: ... power_mw=200.2 period_ns=7.5 setup_slack_ns=0.47258 hold_slack_ns=0.089017 ...

The tile is signed off, and its check of levels passes on the channel's PASS. Its draw caught 28 of 30 and 18 of 20. The survivors are 0, 22, 95 and 106: the same changes as the earlier 0, 21, 95 and 105 (verification chapter), renumbered. The power goal of 216.8 mW passes at 200.20 mW.

Own checks
----------

``make checks THREADS=4 LATENCY_JOBS=4`` on the same layouts gave ``checks: 13 passed, 0 failed``:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.0
   * - Scan shift, every chain of both levels
     - pass
   * - Reset, RTL and netlist
     - pass
   * - Latency and mode switch, RTL, synthesized and routed
     - 164 and 164 sclk, shortest pclk pulse 3.750 ns
   * - Flat tile, setup and hold
     - +0.499 ns (w_slow), +0.093 ns (fast)
   * - pclk skew and insertion, W and N
     - 0.343 ns and 3.369 ns (W), 0.343 ns and 3.385 ns (N)
   * - sclk skew
     - 0.118 ns
   * - Capture hold between the roots
     - +0.168 ns (fast), no register to mask
   * - Antenna ratios of the tile's GDS, FFT limits, hand-off views, unit tests
     - pass

Clean checkout
--------------

A fresh clone of commit ``10962dd`` in a folder of its own, with ``build/`` linked to an empty folder, ran ``make signoff THREADS=4 SIGNOFF_JOBS=6 LATENCY_JOBS=4``. It rebuilt both levels to GDS and gave::

   SIGNOFF PASS ttd_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ttd_tile: 30 passed; not applicable: lock, frozen, rebuilt, faults

The record check compared both runs with ``runs/signoff.csv`` and passed. The own checks then gave ``checks: 13 passed, 0 failed``, and ``make signoff`` ended with exit 0 after 56 minutes. ``make handoff`` then found every view built and exited 0. The lock check had nothing to compare in that folder, which has no locked copy beside it; in the working folder the same files pass it. Both GDS files are byte for byte those of the working build (SHA-256 ``c15a98fc...`` for the channel and ``d4ff9249...`` for the tile). CI (``.ci/run`` with an empty environment and ``CI_CORES=4``) passed on a clean clone of the same commit in 629 s (``ci: 6 passed, 0 failed``).

Release bars
------------

``signoff run signoff/ttd_channel.toml --release -j 6`` on the working build of the same commit's design files gave ``SIGNOFF PASS ttd_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults``. The tile's release run then gave ``SIGNOFF PASS ttd_tile: 31 passed; not applicable: frozen, rebuilt, faults``, so both levels pass the release bars.
