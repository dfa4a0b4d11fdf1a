Release 4.0.1
=============

Release 4.0.1 keeps the RTL, the function and the outlines of release 4.0. The tile is laid out again with hold repair of the ends that miss alone (``runs/2026-12-25-bin-sum-hold-buffer.rst``), the hand-off views are read back in OpenSTA and their reference registers are picked on the routed slow corner (``runs/2026-12-25-handoff-readback.rst``), survivors 8 of the channel and 0 of the tile are proved (``runs/2026-12-25-unreset-proofs.rst``), the four-state reset check runs at the grade's periods and the flow's stamps no longer depend on how the build folder is spelled (``runs/2026-12-25-make-stamps.rst``). The release commit is ``e1d3c17``. Both levels were built with ``make gds views THREADS=8`` at the 150 MHz grade. The channel's GDS is release 4.0's byte for byte (``fb9796aa...``), and the tile's is ``a6cbe93d...``.

Sign-off
--------

The whole runs with ``--record`` were made inside the repository's folder, the channel and then the tile at the specification's grade, then at the 150 MHz grade, one at a time (1,403, 1,097, 1,458 and 944 s at ``-j 8``). The release bars (``signoff run --release -j 4``) were run after each level's record run, in folders of their own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Channel
     - Tile
     - Channel, 150 MHz
     - Tile, 150 MHz
   * - Whole run
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - Release bars
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
   * - Setup slack (ns)
     - +1.164
     - +1.526 (4.0: +1.430)
     - +0.331
     - +0.693 (4.0: +0.597)
   * - Hold slack (ns)
     - +0.109
     - +0.123 (4.0: +0.120)
     - +0.109
     - +0.123 (4.0: +0.120)
   * - Power, mode W, typical corner (mW)
     - 40.50
     - 197.74 (4.0: 197.72)
     - 45.40
     - 221.67 (4.0: 221.65)
   * - Static IR drop, worst rail
     - 0.080%
     - 0.261% (4.0: 0.262%)
     - 0.090%
     - 0.293% (4.0: 0.294%)
   * - Port registers from their mean arrival, modes W and N (ns)
     - 0.055
     - 0.039 (4.0: 0.038)
     - 0.055
     - 0.039
   * - Mutants, full and control draws
     - 90% and 90%
     - 93.3% and 85%
     - 90% and 90%
     - 93.3% and 85%
   * - Latency W and N (sclk), synthesized cells, die (um2)
     - 164, 164, 28,287, 1,363,068
     - 164, 164, 21,115, 7,042,390
     - the same
     - the same

The draws and survivors are those of release 4.0 at both grades. The tile's worst setup path at 150 MHz is now ``u_channel0/frame_start`` (+0.692 ns in the probe of the same layout), and the bin sum path into ``u_bin_sum.sum_i[12]`` has +0.723 ns with no hold cell.

.. list-table:: Power for the chip's budget, tile with four channels (mW)
   :header-rows: 1

   * - Figure
     - Release 4.0.1
     - Release 4.0
     - Release 4.0.1, 150 MHz
     - Release 4.0, 150 MHz
   * - Mode W, fast corner
     - 225.72 - 4 x 45.40 + 4 x 50.23 = 245.01
     - 244.98
     - 231.07 - 4 x 45.40 + 4 x 56.30 = 274.65
     - 274.62
   * - Mode N, typical corner
     - 204.54 - 4 x 45.40 + 4 x 24.34 = 120.30
     - 120.29
     - 207.36 - 4 x 45.40 + 4 x 27.33 = 135.06
     - 135.05

The channel's budget figures are release 4.0's, because its layout is unchanged.

Own checks
----------

.. list-table:: Own checks of release 4.0.1
   :header-rows: 1

   * - Figure
     - Specification's grade
     - 150 MHz grade
   * - ``make checks``
     - 16 of 16 passed
     - 16 of 16 passed
   * - Flat tile setup, hold (ns)
     - +1.089, +0.114
     - +0.256, +0.114
   * - pclk skew W and N, sclk skew, insertion W and N (ns)
     - 0.144, 0.144, 0.077, 3.158, 3.190 (4.0: 0.145, 0.145, 0.084, 3.150, 3.181)
     - the same
   * - Scan capture, worst hold between the roots (ns)
     - +0.186 (4.0: +0.190), no register to mask
     - +0.186
   * - Latency, W and N (sclk), RTL, synthesized and routed
     - 164, 164
     - 164, 164
   * - Shortest processing pulse (ns)
     - 3.750
     - 3.334
   * - Hand-off read-back, largest difference from the sign-off (ns)
     - 0.075 (channel, modes W and N, slow corner, setup), tile 0.023
     - 0.075 (the same), tile 0.022

The first ``make checks CHECK_GRADE=133`` on the release layouts, with the hand-off SDC of the mixed-corner session, gave 14 of 15: the hand-off check failed in mode shift at the slow corner, hold +0.3481 ns read back against +0.2396 ns (``runs/2026-12-25-handoff-readback.rst``). The runs in the table are those after the change.

``make check-bad-inputs`` failed every one of its 29 bad inputs as it must at both grades (280 and 253 s), the hand-off check's two among them and the five of the survivor proofs. A fresh clone of ``a15228c`` passed ``.ci/run`` with an empty environment and ``CI_CORES=4`` in 654 s (6 of 6 parts).

The output deadline margins are those of the release 4.0 RTL, which is unchanged (45.46 and 38.30 ns in the worst of 48 switch orderings).

Which figures moved
-------------------

The re-laid tile holds release 4.0's setup, hold, flat timing, skew, IR drop, latency, pulse, coverage, mutant bars, cells and die area at both grades. Four figures are slightly worse, each within its limit: the tile's power with its four channels (+0.02 mW at both grades, and 0.01 to 0.03 mW in the budget figures), the ``pclk`` insertion delay (+0.008 and +0.009 ns), the scan capture hold between the roots (-0.004 ns) and the distance of the tile's port registers from their mean arrival (+0.001 ns). They come from the new routes from the clock tree stage on. Of the four tiles laid out for the hold repair, the one kept is the only one that holds setup and hold together, and the one with the lower power missed release 4.0's setup by 0.010 ns.

Clean checkout
--------------

A fresh clone of the repository at the release commit ``e1d3c17``, outside the repository's folder, ran ``make signoff THREADS=8 SIGNOFF_JOBS=6`` and then ``make handoff``. It built both levels and gave SIGNOFF PASS at all four configurations (29, 30, 29 and 30 checks passed), with the record check comparing the figures above and passing, and the lock check not applicable outside the repository's folder. Its own checks gave 16 of 16 at each grade, and ``make signoff`` exited 0 after 7,019 s, builds included. The GDS of both levels was byte for byte the working build's (channel ``fb9796aa...``, tile ``a6cbe93d...``). ``make handoff`` then passed in 3 s, since the views had been built.

Not run for this record: the kit's density rules, DRC and LVS inside the SRAM, timing of the mode handover, a capture pattern in simulation, and the output deadline margins on the release RTL, which is release 4.0's.
