Channel mutant proofs read
==========================

The channel's full mutant draw catches 25 of 30, against the limit of 85% (26 of 30), and the row ``ttd_channel:mutants:all`` stands in ``signoff/pending`` with a ``tool:`` reason. The survivors of the full draw in the whole run of the release 1.0.1 record (``runs/2026-12-24-release-1.0.1.rst``) are 7, 8, 21, 23 and 29, and those of the control draw 90 and 111. Mutants 7, 8 and 29 remove a reset that every later load covers, and 90 and 111 change the tag queue in ways that its use never shows; the verification chapter gives each reason. This record reads the logs of the two that are left, 21 and 23, which change the saturation limits of FFT stages 6 and 4, limits that no input can reach.

What ends each proof
--------------------

The command proves a surviving mutant equivalent with ABC's ``dprove`` on a miter of the mutated and the original netlist. The command line is the same for both mutants and in every whole run whose logs are kept (``mutants/proofs/proof21.log.cmd`` in the run folder)::

   prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof21.blif; strash; miter proof.aig; scleanup;
     &get; &lcorr; &scl; &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500'

Read against ``dprove -h``, this runs bounded model checking to a depth of 8 frames (``-A 8``) with a conflict limit of 500 (``-E 500``), induction to a depth of 2 (``-F 2``), and no BDD reachability (``-V 0``). The toggles ``-r``, ``-m`` and ``-j`` turn retiming, minimum-register retiming and interpolation off. Both proofs end the same way, in 0.01 s of a CPU limit of 20 s:

::

   proof21.log:
   No output failed in 7 frames.  Time =     0.01 sec
   Reached limit on the number of timeframes (8).

   proof23.log:
   No output failed in 7 frames.  Time =     0.01 sec
   Reached limit on the number of timeframes (8).

No output differs in 8 frames, and induction to depth 2 did not close the proof, so it ends at its frame limit without a verdict and the command counts the mutant as a survivor. It is not a time-out: ``patience`` multiplies the time limits and leaves ``-A 8`` as it is.

Does the verdict vary
---------------------

The same two lines end both proofs in every whole run of version 1.6d whose folders are kept: the working build's run at 22:50 on 2026-12-23 (``runs/2026-12-23-handoff-views.rst``), the clean checkout of the release 1.0 run at 23:44 (``runs/2026-12-24-release-1.0.rst``), the run of the release 1.0.1 record on 2026-12-24, and since then the run from a clean checkout of release 1.0.1 and the whole run of release 1.1 (``runs/2026-12-24-release-1.0.1.rst``, ``runs/2026-12-24-release-1.1.rst``). The record of the earlier runs that gave 26 of 30 on version 1.6d (``runs/2026-12-23-signoff-pass.rst``, commits ``fc3ab47`` and ``c446ae9``) gives the survivors of the full draw as 21 in one run, 33 in the second and 23 in the third, but it quotes neither a proof log nor the proof's command line, and those folders were emptied by later runs. So the logs that exist show no variation, and whether the verdict varied in those runs cannot be shown from a log. The row's reason says this, and no longer says that the proofs succeed in some runs.

What stands in
--------------

``make check-fft-limits`` proves both mutants equivalent to the unmutated stages with the project's equivalence checker, and fails on its bad input, a stage whose reachable upper limit is removed (the own checks chapter, section Unreachable FFT saturation). The design and the draw are unchanged.
