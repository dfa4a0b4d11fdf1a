Spare cells in both levels
==========================

Both levels now carry spare groups, so that a later change of function can be made in the metal and via layers alone (commit ``d1b3dad``). A group holds a ``sg13g2_nand2_1``, a ``sg13g2_nor2_1``, two ``sg13g2_inv_1``, a ``sg13g2_mux2_1``, a ``sg13g2_xor2_1``, a ``sg13g2_buf_1``, a ``sg13g2_dfrbpq_1`` and two ``sg13g2_tielo``, which hold every input of the group low with at most eight loads each. The outputs are left open. ``flow/spare_cells.tcl`` adds the groups at the start of ``6_place``, after the chains are stitched, and sets the gates and tie cells ``dont_touch``. The register stays free of ``dont_touch``, because the tree builder stops on such a register, and its tied clock keeps it out of every tree.

The groups stand on a grid over each placement region: 17 by 2 over the channel's core and, in the tile, 13 along the spine and 2 by 9 over the east column. A grid point that falls on an SRAM moves to the rows beside it. ``flow/spare_map.py`` writes the map of each level into the hand-off folder from the routed DEF and measures the farthest point of the regions from a group:

::

   ttd_channel: 34 spare groups, 340 cells, largest spread of a group 28.3 um
   ttd_channel: every point of the placement regions outside the macros within 157.8 um of a group (farthest at 2523, 4)
   ttd_tile: 31 spare groups, 310 cells, largest spread of a group 44.9 um
   ttd_tile: every point of the placement regions outside the macros within 152.2 um of a group (farthest at 2927, 1910)

The farthest point of the channel lies on the south edge beside the coefficient SRAM, where the groups of the lower row moved above the SRAM. A grid of 16 by 2 gave 187 um at the corner beside the overlap SRAM, so the channel takes 17 columns.

Before and after
----------------

The layouts were built again from synthesis with the spares. The figures before are those of the release 1.0 run from a clean checkout (``runs/2026-12-24-release-1.0.rst``). The flow's figures after are from ``make gds views THREADS=4`` on commit ``d1b3dad``, the sign-off figures from the whole runs of the release 1.0.1 record (``runs/2026-12-24-release-1.0.1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Figure
     - Channel before
     - Channel after
     - Tile before
     - Tile after
   * - Cells in the routed layout, without fill
     - 32,624
     - 33,020
     - 27,697
     - 27,661
   * - Of them spares
     - 0
     - 340
     - 0
     - 310
   * - Cell area, routed (um2)
     - 546,053
     - 550,848
     - 505,857
     - 493,662
   * - Global route overflow, then after the repair's reroute (tracks)
     - 0, 0
     - 0, 0
     - 3, 7
     - 3, 3
   * - Detailed route violations
     - 0
     - 0
     - 0
     - 0
   * - Setup, flow's ``w_slow`` (ns)
     - +0.803
     - +0.842
     - +1.306
     - +1.009
   * - Hold, flow's ``w_fast`` (ns)
     - +0.131
     - +0.131
     - +0.113
     - +0.101
   * - Setup, sign-off (ns)
     - +0.665
     - +0.782
     - +1.120
     - +0.574
   * - Hold, sign-off (ns)
     - +0.127
     - +0.129
     - +0.107
     - +0.093

The spares take 1.0% of the channel's cells and 1.1% of the tile's. The tile's own cell area fell, because timing repair took a different course on the shifted placement. The tile's sign-off setup fell by 0.55 ns. Its worst path now runs from ``u_block_framing.frame_tag[0]`` to the ``frame_tag[0]`` pin of ``u_channel3`` through five ``sg13g2_buf_1`` that the slew repair strung along the spine and the strip edge, each with a slew of 0.52 to 0.65 ns:

::

   3.0559 ^ u_block_framing.frame_tag[0]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_2)
   3.5578 ^ u_block_framing.frame_tag[0]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_2)
   4.1370 ^ load_slew27612/X (sg13g2_buf_1)
   ...
   6.9280 ^ load_slew27616/X (sg13g2_buf_1)
   6.9454 ^ u_channel3/frame_tag[0] (ttd_channel)
   0.5742   slack (MET)

The path meets timing. The flow's own worst setup is +1.009 ns against +0.574 ns at sign-off, a larger gap than before (+1.306 against +1.120), and the cause of the gap on this path was not found. The flat timing check, which reads the channel's own netlist, gives the figures to rely on (release 1.0.1 record).

Checks that the spares needed
-----------------------------

- The sign-off command needed no entry: structure, equivalence, crossings, placement, electrical, slack and clocks passed on both levels at once (``--only`` runs into ``build/signoff/*.spares``).
- The hand-off read-back listed the open outputs of the spares as drivers without parasitics and failed on the timer's warning for a pin without a net. It now counts no load on such a pin.
- The capture timing check (``runs/2026-12-24-scan-capture.rst``) leaves out the registers whose clock is tied low and fails on any such register that is not a spare.
- The scan check and the floorplan check passed unchanged, because the spare register is no scan flip-flop.

Not checked: that each group can build a given function in the metal alone. Release 1.1 uses five cells of three tile groups.
