Release 1.0 from a clean checkout
=================================

Commit ``032e70b`` was cloned into a new folder with an empty build folder, and ``make signoff THREADS=4`` and then ``make handoff THREADS=4`` ran there, while the working folder's own build ran short jobs beside it (the placement reports, the bad inputs of the own checks and the routed pictures). ``make signoff`` built both levels from synthesis to the GDS and the hand-off views, ran the sign-off command on the whole of the channel and then of the tile at four jobs, and then ran the own checks.

Verdicts
--------

::

   OPEN  mutants      1 of 2 items passed, 1305 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside); ... [open: tool: ...]
   SIGNOFF OPEN ttd_channel (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults

   OPEN  levels       0 of 1 items passed, 0 s
   OPEN  goals        6 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN ttd_tile (not signed off): 28 passed; open: levels, goals; not applicable: lock, frozen, rebuilt, faults

The own checks that ``make signoff`` runs after the command all passed::

   checks: 11 passed, 0 failed
   release: make signoff exit 0 after 3566 s, 00:20:13
   release: make handoff exit 0 after 2 s, 00:20:15

``make signoff`` exits 0 on SIGNOFF OPEN, since every failure is on the pending list. ``make handoff`` found every view built and only listed the folders.

Neither level is signed off. Every check passed except the two rows of ``signoff/pending`` (the channel's full mutant draw, and the tile's goal ``bench_min_pclk_pulse_ns``) and the tile's check of levels, which follows the channel's verdict. The lock check had nothing to compare in the clone's folder, which has no lead's folder beside it, so it was not applicable there. The same commit cloned beside that folder passed it at both levels (``signoff run ... --only lock``: ``PASS  lock  2 of 2 items passed``). The record check passed at both levels, so every main figure lies within 2% of ``runs/signoff.csv``, and the build gave the same synthesized netlists, placed DEF and routed DEF files, byte for byte, as the build of the working folder.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Channel
     - Tile
   * - Setup slack, worst mode and corner (ns)
     - +0.665
     - +1.120
   * - Hold slack, worst mode and corner (ns)
     - +0.127
     - +0.107
   * - Power, workload at the typical corner (mW)
     - 52.13
     - 256.38
   * - Static drop, worst rail
     - 0.10%
     - 0.15%
   * - Clock slew at the registers, typical (ps)
     - 74.1
     - 75.0
   * - Router violations, DRC markers, LVS faults
     - 0, 0, 0
     - 0, 0, 0
   * - Mutants, full and control draws
     - 25 of 30 (open), 18 of 20
     - 28 of 30, 18 of 20
   * - Lines and branches covered
     - 100%, 100%
     - 100%, 100%
   * - Synthesized and placed cells
     - 28,232 and 32,624
     - 21,792 and 27,697

The own checks gave, on the same build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing of the tile
     - setup +0.610 ns (``w_slow``), hold +0.105 ns (``w_fast``), no failing endpoint in any scene
   * - Flat clocks, slow corner
     - ``pclk_w`` skew 0.325 ns and insertion 3.323 ns in W, ``pclk_n`` 0.324 ns and 3.222 ns in N, ``sclk`` skew 0.101 ns
   * - Latency and mode switch, RTL, synthesized and routed netlists
     - 164 ``sclk`` in W and N, shortest processing root phase 3.750 ns in the switch run
   * - Hand-off read-back
     - 18 sessions, every figure within 0.083 ns of sign-off's, hold within 0.015 ns
   * - Antennas on the tile's GDS, strict deck
     - 0 markers of 31 rules
   * - Scan shift, four-state reset, floorplan, FFT saturation proofs
     - pass

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Minutes
   * - Synthesis, layout, GDS and views of both levels
     - 23:20
     - 3.2
   * - Sign-off of the channel
     - 23:24
     - 21.8
   * - Sign-off of the tile
     - 23:45
     - 21.2
   * - Own checks
     - 00:07
     - 13.2
   * - ``make handoff`` after ``make signoff``
     - 00:20
     - 0.03

During the release run, one call of ``make reports`` in the working folder's own build redid every stage of both levels from synthesis up to the tile's placement, where only the placement reports were missing. Its synthesized netlists, placed and routed DEF files were byte for byte those of the release build, so no figure moved, but the cause of the rebuild was not found and a later call did not repeat it.

Not run: ``signoff run --release``, whose bars allow no open item, the kit's density rules, and DRC and LVS inside the SRAM, which both decks take as the kit's black box.
