Hand-off views read back
========================

The hand-off folder had one nominal SPEF a level, and every Liberty view had been written from it at all three corners. The views and SPEF now follow the sign-off timing's extraction corners, the hand-off SDC reads at every corner, the sign-off command times the kit's own cell Liberty, and ``make check-handoff`` reads the views back. Layouts and RTL are those of the closure runs, except the tile, which was placed again from the new channel views.

Views at each extraction corner
-------------------------------

``flow/corner_spef.py`` writes the slow, typical and fast SPEF of each level from the nominal extraction, with capacitance times 1.12, 1 and 0.88, and ``flow/views.tcl`` reads its own corner's file (commit ``6b0a859``). The channel's views moved:

.. list-table:: Clock-to-output of the channel's first output arc, mode W (ns)
   :header-rows: 1

   * - View
     - From the nominal SPEF
     - From the corner's SPEF
   * - slow
     - 2.188
     - 2.260
   * - fast
     - 0.953
     - 0.919

The tile is placed and routed against the channel's slow view, so it was built again from its floorplan. The flow's own figures on its final layout:

.. list-table:: Tile, final layout, the flow's own figures
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup, ``w_slow`` (ns)
     - +1.617
     - +1.306
   * - Hold, ``w_fast`` (ns)
     - +0.114
     - +0.113
   * - Global route overflow, then after the repair's reroute (tracks)
     - 3, 4
     - 3, 7
   * - Detailed route violations
     - 0
     - 0

A whole sign-off run of the tile on the new layout (22:05 UTC, commit ``5276e2f``) passed every check but ``record``, whose figures it moved, and the two open items: setup +1.152 ns, hold +0.113 ns, 252.75 mW, with DRC, LVS, antenna and routing clean.

Hand-off constraints
--------------------

The first read-back stopped at the typical and fast corners of every mode::

   [ERROR STA-0115] set_driving_cell: no library is named sg13g2_stdcell_slow_1p08V_125C.
   Error: ttd_tile_shift.sdc, 751 STA-0115

The router's timer writes the slow library's name into each of the 196 driver lines of the tile's SDC (118 of the channel's). ``flow/handoff_sdc.py`` now writes the hand-off SDC with the cell alone, and ``make check-handoff`` holds each SDC to its own file. Its bad input, the committed mode W constraints, which source the common file and through it a procedure of the sign-off command, fails as it must::

   FAIL  ttd_tile_w.sdc:6: depends on something outside the file: source [file join [file dirname [info script]] ttd_tile_common.sdc]

Liberty revision of the sign-off timing
---------------------------------------

The first read-back of the channel missed the sign-off setup slack by 0.273 ns at the slow corner, on the same path (``u_calibration.u_sram.rd_data[21]`` to ``u_calibration.u_multiply.product_ir[33]``). The sign-off command timed the cells with the copy of the cell Liberty in the OpenROAD flow's platform folder, revision 0.1.3, while synthesis, the layout and the views use the kit's own files, revision 0.1.4. The same read-back session with the platform copy gave +0.829 ns, so the revision accounts for 0.219 ns and the extraction for the remaining 0.054 ns. Both sign-off configurations now name the kit's cell Liberty at each corner (``[[corner]]``, commit ``88c650d``). The channel's slack, electrical, power and clock checks then gave setup +0.665 ns (was +0.883), hold +0.127 ns (was +0.133) and 52.13 mW (was 51.36).

Whole runs and read-back
------------------------

With the kit's Liberty at sign-off, both levels were run whole with ``--record``, the channel at commit ``88c650d`` (22:30 UTC, 23 minutes) and the tile at commit ``93db20f`` (22:53 UTC, 26 minutes)::

   OPEN  mutants      1 of 2 items passed, 1315 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside); ... [open: tool: ...]
   SIGNOFF OPEN ttd_channel (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

   PASS  mutants      2 of 2 items passed, 1356 s
   OPEN  levels       0 of 1 items passed, 0 s
   OPEN  goals        6 of 7 items passed, 0 s
   SIGNOFF OPEN ttd_tile (not signed off): 28 passed; open: levels, goals; not applicable: frozen, rebuilt, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Channel, before
     - Channel, after
     - Tile, before
     - Tile, after
   * - Setup slack (ns)
     - +0.883
     - +0.665
     - +1.488
     - +1.120
   * - Hold slack (ns)
     - +0.133
     - +0.127
     - +0.114
     - +0.107
   * - Power, workload, typical (mW)
     - 51.36
     - 52.13
     - 252.92
     - 256.38
   * - Static drop, worst rail
     - 0.10%
     - 0.10%
     - 0.19%
     - 0.15%
   * - Port registers from their mean, W and N (ns)
     - 0.083
     - 0.083
     - 0.064
     - 0.104
   * - Mutants, full and control draws
     - 25 of 30, 18 of 20
     - 25 of 30, 17 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

The channel's control draw caught 17 of 20, one fewer than before, because the command proved channel mutant 92 (a hit of the page queue stuck at 0) equivalent in the mutant run of 21:10 UTC and left its proof undecided in this one. The own checks on the same layouts (``make checks``, after the first whole run of the new tile) passed 10 of 11. ``check-handoff`` failed because it could not start the timer from its session folder, which commit ``93db20f`` mended, and it then passed alone. The flat tile gave setup +0.610 ns at the slow corner and hold +0.105 ns at the fast corner, ``pclk`` skew 0.325 ns in W and 0.324 ns in N with insertion delays of 3.323 and 3.222 ns, and ``sclk`` skew 0.101 ns. Latency was 164 ``sclk`` in both modes on the RTL and both netlists, with a shortest root phase of 3.750 ns.

``make check-handoff`` then read the views back on these reports. Every session read its files with no error, every driver with loads had parasitics, and every figure agreed with sign-off's within 0.083 ns::

   hand-off read-back: PASS

.. list-table:: Worst slack read back against sign-off (ns)
   :header-rows: 1

   * - Level, mode, corner
     - Setup read back
     - Setup at sign-off
     - Hold read back
     - Hold at sign-off
   * - ``ttd_channel`` w slow
     - +0.6101
     - +0.6651
     - +0.3490
     - +0.3345
   * - ``ttd_channel`` w typ
     - +2.8736
     - +2.9206
     - +0.2277
     - +0.2260
   * - ``ttd_channel`` w fast
     - +3.1154
     - +3.1897
     - +0.1282
     - +0.1273
   * - ``ttd_channel`` n slow
     - +4.3601
     - +4.4150
     - +0.3490
     - +0.3345
   * - ``ttd_channel`` n typ
     - +6.6236
     - +6.6706
     - +0.2277
     - +0.2260
   * - ``ttd_channel`` n fast
     - +6.8654
     - +6.9397
     - +0.1282
     - +0.1273
   * - ``ttd_channel`` shift slow
     - +26.8159
     - +26.8290
     - +0.3490
     - +0.3344
   * - ``ttd_channel`` shift typ
     - +27.6875
     - +27.6770
     - +0.2277
     - +0.2260
   * - ``ttd_channel`` shift fast
     - +28.1971
     - +28.1740
     - +0.1283
     - +0.1273
   * - ``ttd_tile`` w slow
     - +1.1784
     - +1.1198
     - +0.2621
     - +0.2629
   * - ``ttd_tile`` w typ
     - +3.5195
     - +3.4368
     - +0.2053
     - +0.2042
   * - ``ttd_tile`` w fast
     - +4.2918
     - +4.2957
     - +0.1046
     - +0.1068
   * - ``ttd_tile`` n slow
     - +3.1726
     - +3.1815
     - +0.2621
     - +0.2629
   * - ``ttd_tile`` n typ
     - +3.9031
     - +3.9084
     - +0.2053
     - +0.2042
   * - ``ttd_tile`` n fast
     - +4.2918
     - +4.2957
     - +0.1046
     - +0.1068
   * - ``ttd_tile`` shift slow
     - +3.3190
     - +3.2631
     - +0.2621
     - +0.2628
   * - ``ttd_tile`` shift typ
     - +4.6653
     - +4.6660
     - +0.2053
     - +0.2042
   * - ``ttd_tile`` shift fast
     - +4.7836
     - +4.7838
     - +0.1046
     - +0.1068

The channel's setup is 0.047 to 0.074 ns lower when read back, which the flow's 2% larger capacitance explains. The tile's worst setup at the slow corner is 0.059 ns higher when read back, and on another path (the IFFT's stage 4 into its W64 multiplier). Sign-off's worst path, from the processing crossing reset into the channel's ``prst_n``, reads 1.193 ns back against 1.120 ns at sign-off. That difference of 0.073 ns on one register-to-block path was not traced further. Hold agrees within 0.015 ns at both levels.

Not checked here: the read-back times the tile with the channels' views, as sign-off does, and the flat check stands for the paths inside them. Neither the hand-off GDS nor the LEF was read back beyond the file check, since both are the files that sign-off's DRC, LVS and layout checks read.
