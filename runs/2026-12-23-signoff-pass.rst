Sign-off pass of both levels
============================

Both levels were rebuilt from the committed files of commit ``cf49bbf`` on a new machine, with an empty build folder, at four threads. Synthesis, layout and views of both levels took 12 minutes, and every stage gave the figures of the previous build (channel setup +0.803 ns at ``w_slow`` and hold +0.131 ns at ``w_fast`` after routing, tile +1.617 ns and +0.114 ns).

Channel mutants
---------------

The sign-off command (version 1.6d) now proves one more of the channel's surviving mutants equivalent, so the full draw catches 26 of 30 (86.7%, at least 85). The first whole run of the channel failed only because its pending row had nothing left under it::

   FAIL  mutants      2 of 3 items passed, 1034 s
           fail pending/all: nothing fails under the pending row ttd_channel:mutants:all: remove the row
   SIGNOFF FAIL ttd_channel (not signed off): 27 passed; failed: mutants; ...

With the row removed, the second whole run (commit ``fc3ab47``, 18 minutes) signed the channel off::

   PASS  mutants      2 of 2 items passed, 1063 s
   SIGNOFF PASS ttd_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The tile's whole run followed with ``--record`` on the same layouts, and its check of levels read the channel's passing report (22 minutes)::

   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS ttd_tile: 30 passed; not applicable: frozen, rebuilt, faults, record

The channel's draw left seven survivors. Six of them cannot be shown at the ports, for the reasons given in the verification chapter under Surviving mutants. The seventh, a push of the tag queue inverted, gives the second frame after a reset the tag of the first. The reset runs now name block 1 from inside block 0 after each reset and catch it (commit ``9513419``). Both levels were then run whole once more on that bench (commit ``c446ae9``), the channel in 18 minutes::

   PASS  mutants      2 of 2 items passed, 1031 s
   SIGNOFF PASS ttd_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

with 26 of 30 caught in the full draw and 18 of 20 in the control draw, where mutant 96 now fails ``reset_p``. The survivors of the full draw differ from run to run (21 in the first run, 33 in the second, 23 in the third), because the check proves some of the unreachable ones equivalent in one run and not in another. The tile followed with ``--record`` in 20 minutes, and its figures in ``runs/signoff.csv`` did not change::

   PASS  mutants      2 of 2 items passed, 1140 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS ttd_tile: 30 passed; not applicable: frozen, rebuilt, faults, record

A run of the bench, coverage and mutant checks alone, with four further simulations running beside it, caught only 25 of the channel's 30, because the equivalence proofs of two mutants that the runs before had proved in about 9 s gave no verdict within their time limit. The whole runs were therefore run one at a time with nothing else on the machine.

Load in the junction above the output SRAM
------------------------------------------

Global routing of the tile leaves 3 tracks of overflow on horizontal gcell edges at x = 2880 to 2887 um and y = 1145 to 1173 um, the north-east corner of the spine above the output SRAM, where the nets between the spine, the column and the channels' east pins turn. Detailed routing closes them with no violation. Two floorplan changes were tried on a copy of the flow, and neither was kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - As committed
     - Placement blockage, 28.8 um wide, over the corner
     - Output SRAM set back 28.8 um from the spine's east end
   * - Global route overflow (tracks)
     - 3
     - 13
     - 2
   * - Setup slack ``w_slow`` after routing (ns)
     - +1.617
     - +1.502
     - +1.228
   * - Hold slack ``w_fast`` after routing (ns)
     - +0.114
     - +0.110
     - +0.120

The blockage kept cells out of the corner, but the load there is the traffic across it, not its cells, and the displaced buffers made it worse. Setting the SRAM back opened the spine's whole height at its east end and left one vertical edge with 2 tracks over, at x = 2902 to 2909 um and y = 1174 to 1181 um, in the plain channel beside ``u_channel2``, for 0.39 ns of setup slack. Neither removes the overflow, so it stays listed as a weakness.

Antennas across the channel edges
---------------------------------

The new check ``make check-antenna`` ran the kit's antenna deck with diodes counted only through the layers that join them on the tile's GDS of this build, channels inside, in 8 minutes at four threads::

   FIGURE antenna_rules 31
   FIGURE antenna_markers 0
   antenna: PASS

On its bad input, an inverter with a 40 x 40 um Metal2 plate on its input, it fails with two markers of ``Ant.b_Metal2`` and of each layer above (``make check-bad-inputs``, which passed every case).

Clean checkout
--------------

``make signoff THREADS=4 SIGNOFF_JOBS=4`` in a fresh clone of commit ``4fdfef8``, with an empty build folder, rebuilt both levels to GDS, ran the sign-off command on each and then the own checks, in 51 minutes and at most 7.9 GB::

   SIGNOFF PASS ttd_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS ttd_tile: 30 passed; not applicable: lock, frozen, rebuilt, faults
   checks: 9 passed, 0 failed

Each figure of the runs above came out the same, and so did the own checks (flat tile setup +0.803 ns at ``w_slow``, hold +0.114 ns at the fast corner, ``pclk_w`` skew 0.278 ns with 2.914 ns insertion delay, ``sclk`` skew 0.059 ns, latency 164 ``sclk`` in both modes, shortest ``pclk`` pulse 3.750 ns, no antenna marker). The lock check was not applicable in that clone, because no locked copy of the limits stood beside it to compare with. It passed in the runs above.

.. list-table:: Sign-off figures of this build
   :header-rows: 1

   * - Figure
     - Channel
     - Tile
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks
   * - Setup slack, worst mode and corner (ns)
     - 0.883
     - 1.488
   * - Hold slack, worst mode and corner (ns)
     - 0.133
     - 0.114
   * - Mutants, full and control draw
     - 26 of 30, 17 of 20
     - 28 of 30, 18 of 20
   * - Power, workload at the typical corner (mW)
     - 51.36
     - 252.92
   * - Static drop, worst rail
     - 0.10%
     - 0.19%
   * - LVS
     - 87,201 instances, 32,871 nets, 0 opens, 0 shorts
     - 90,759 instances, 27,361 nets, 0 opens, 0 shorts

Not checked here: the tile's setup slack rests on the channel's Liberty views, and the flat timing check of the own checks stands for the paths across the strip edges. Density was not checked by the DRC deck.
