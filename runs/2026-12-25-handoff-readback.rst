Hand-off read-back in the sign-off's timer
==========================================

The hand-off check of release 4.0 failed at both grades. It read the tile back in mode W at the typical corner at +3.506 ns of setup slack, against +3.635 ns at sign-off, and at +2.673 ns against +2.802 ns at the 150 MHz grade. The worst path there runs from ``u_channel3`` to the scan output ``scan_out[18]``, whose output budget counts from the clock pin of a port register that the hand-off SDC names (``-reference_pin``).

Both runs below read the release 4.0 layouts of a fresh build at ``e01c512`` (GDS byte for byte release 4.0's, channel ``fb9796aa...`` and tile ``4b20ade7...``), against sign-off runs of ``--only slack,electrical`` at all four configurations, which gave the release figures again (setup +1.164, +1.430, +0.331 and +0.597 ns, hold +0.109 and +0.120 ns).

Cause
-----

The reference register is not the cause. The hand-off SDC of mode W names ``u_ifft.u_stage6.g_banked.g_bank[6].delay_re[0][0]`` for the tile's ``pclk_w`` outputs, and the sign-off's own session picks ``u_ifft.u_stage5.g_banked.g_bank[6].delay_im[0][9]`` at the typical corner, the register nearest the mean arrival of the port registers. Timed in the sign-off's sessions, the clock of the hand-off's register arrives 0.023, 0.021 and 0.015 ns after that mean at the slow, typical and fast corners, so one register serves all three corners.

The difference lies in the timer of the read-back. The check ran its sessions in the placement tool, which times the clock arrival at an output delay's reference pin as a capturing clock, early (0.95 derate) and with reconvergence credit. OpenSTA, the timer of the sign-off, takes the late arrival without credit. The same views and the same SDC give these two required times at ``scan_out[18]``::

   placement tool   1.725    9.225   clock network delay (propagated)
                    0.080    9.055   clock reconvergence pessimism
                             3.506   slack (MET)
   OpenSTA          1.975    9.475   clock network delay (propagated)
                    0.000    9.225   clock reconvergence pessimism
                             3.675   slack (MET)

Fix
---

``scripts/check_handoff.py`` now runs each read-back session in OpenSTA (``sta``), which is also what an integrator with the open tools would time the views with. The session script keeps to commands that both timers take, the check counts every timer warning or error as a failure, and its agreement of 0.100 ns is unchanged. One SDC for each mode and grade serves all three corners, as before.

.. list-table:: Hand-off check, release 4.0 layouts
   :header-rows: 1

   * - Grade
     - Before (placement tool)
     - After (OpenSTA)
   * - specification's
     - FAIL, tile W typical setup 0.129 ns apart
     - PASS, largest difference 0.083 ns (tile shift slow hold)
   * - 150 MHz
     - FAIL, tile W typical setup 0.129 ns apart
     - PASS, largest difference 0.083 ns (tile shift slow hold)

Only the setup figures at the typical and fast corners move, where the budgets of outputs referred to a port register decide the worst path. The channel's typical and fast setup came from 0.090 and 0.083 ns below the sign-off to 0.005 and 0.006 ns. The largest difference left is the tile's hold in mode shift at the slow corner, +0.339 ns read back against +0.256 ns at sign-off, which the check allows and which lies on the side of the sign-off.

.. list-table:: Worst slack of the hand-off read-back against the sign-off (ns), release 4.0 layouts
   :header-rows: 1
   :widths: 8 12 7 7 7 11 11 11 11 11

   * - Grade
     - Level
     - Mode
     - Corner
     - Side
     - Sign-off
     - Before
     - Difference
     - After
     - Difference
   * - 133
     - channel
     - w
     - slow
     - setup
     - +1.1639
     - +1.0892
     - -0.0747
     - +1.0894
     - -0.0745
   * - 133
     - channel
     - w
     - slow
     - hold
     - +0.3044
     - +0.3181
     - +0.0137
     - +0.3181
     - +0.0137
   * - 133
     - channel
     - w
     - typ
     - setup
     - +2.9482
     - +2.8585
     - -0.0897
     - +2.9433
     - -0.0049
   * - 133
     - channel
     - w
     - typ
     - hold
     - +0.1943
     - +0.1985
     - +0.0042
     - +0.1985
     - +0.0042
   * - 133
     - channel
     - w
     - fast
     - setup
     - +3.1865
     - +3.1033
     - -0.0832
     - +3.1805
     - -0.0060
   * - 133
     - channel
     - w
     - fast
     - hold
     - +0.1090
     - +0.1138
     - +0.0048
     - +0.1136
     - +0.0046
   * - 133
     - channel
     - n
     - slow
     - setup
     - +4.9139
     - +4.8392
     - -0.0747
     - +4.8394
     - -0.0745
   * - 133
     - channel
     - n
     - slow
     - hold
     - +0.3044
     - +0.3181
     - +0.0137
     - +0.3181
     - +0.0137
   * - 133
     - channel
     - n
     - typ
     - setup
     - +6.6982
     - +6.6085
     - -0.0897
     - +6.6933
     - -0.0049
   * - 133
     - channel
     - n
     - typ
     - hold
     - +0.1943
     - +0.1985
     - +0.0042
     - +0.1985
     - +0.0042
   * - 133
     - channel
     - n
     - fast
     - setup
     - +6.9365
     - +6.8533
     - -0.0832
     - +6.9305
     - -0.0060
   * - 133
     - channel
     - n
     - fast
     - hold
     - +0.1090
     - +0.1138
     - +0.0048
     - +0.1136
     - +0.0046
   * - 133
     - channel
     - shift
     - slow
     - setup
     - +26.5410
     - +26.5214
     - -0.0196
     - +26.5210
     - -0.0200
   * - 133
     - channel
     - shift
     - slow
     - hold
     - +0.3043
     - +0.3181
     - +0.0138
     - +0.3181
     - +0.0138
   * - 133
     - channel
     - shift
     - typ
     - setup
     - +27.5100
     - +27.5096
     - -0.0004
     - +27.5101
     - +0.0001
   * - 133
     - channel
     - shift
     - typ
     - hold
     - +0.1943
     - +0.1985
     - +0.0042
     - +0.1985
     - +0.0042
   * - 133
     - channel
     - shift
     - fast
     - setup
     - +28.0750
     - +28.0778
     - +0.0028
     - +28.0781
     - +0.0031
   * - 133
     - channel
     - shift
     - fast
     - hold
     - +0.1090
     - +0.1138
     - +0.0048
     - +0.1137
     - +0.0047
   * - 133
     - tile
     - w
     - slow
     - setup
     - +1.4300
     - +1.4693
     - +0.0393
     - +1.4702
     - +0.0402
   * - 133
     - tile
     - w
     - slow
     - hold
     - +0.3308
     - +0.3394
     - +0.0086
     - +0.3391
     - +0.0083
   * - 133
     - tile
     - w
     - typ
     - setup
     - +3.6353
     - +3.5061
     - -0.1292
     - +3.6751
     - +0.0398
   * - 133
     - tile
     - w
     - typ
     - hold
     - +0.2023
     - +0.2027
     - +0.0004
     - +0.2027
     - +0.0004
   * - 133
     - tile
     - w
     - fast
     - setup
     - +4.3125
     - +4.3101
     - -0.0024
     - +4.3103
     - -0.0022
   * - 133
     - tile
     - w
     - fast
     - hold
     - +0.1196
     - +0.1204
     - +0.0008
     - +0.1204
     - +0.0008
   * - 133
     - tile
     - n
     - slow
     - setup
     - +3.3087
     - +3.3010
     - -0.0077
     - +3.3013
     - -0.0074
   * - 133
     - tile
     - n
     - slow
     - hold
     - +0.3308
     - +0.3394
     - +0.0086
     - +0.3391
     - +0.0083
   * - 133
     - tile
     - n
     - typ
     - setup
     - +3.9495
     - +3.9453
     - -0.0042
     - +3.9455
     - -0.0040
   * - 133
     - tile
     - n
     - typ
     - hold
     - +0.2023
     - +0.2027
     - +0.0004
     - +0.2027
     - +0.0004
   * - 133
     - tile
     - n
     - fast
     - setup
     - +4.3125
     - +4.3101
     - -0.0024
     - +4.3103
     - -0.0022
   * - 133
     - tile
     - n
     - fast
     - hold
     - +0.1196
     - +0.1204
     - +0.0008
     - +0.1204
     - +0.0008
   * - 133
     - tile
     - shift
     - slow
     - setup
     - +3.3187
     - +3.3135
     - -0.0052
     - +3.3140
     - -0.0047
   * - 133
     - tile
     - shift
     - slow
     - hold
     - +0.2562
     - +0.3393
     - +0.0831
     - +0.3391
     - +0.0829
   * - 133
     - tile
     - shift
     - typ
     - setup
     - +4.4053
     - +4.3510
     - -0.0543
     - +4.3510
     - -0.0543
   * - 133
     - tile
     - shift
     - typ
     - hold
     - +0.2023
     - +0.2026
     - +0.0003
     - +0.2027
     - +0.0004
   * - 133
     - tile
     - shift
     - fast
     - setup
     - +4.6451
     - +4.6164
     - -0.0287
     - +4.6164
     - -0.0287
   * - 133
     - tile
     - shift
     - fast
     - hold
     - +0.1196
     - +0.1204
     - +0.0008
     - +0.1204
     - +0.0008
   * - 150
     - channel
     - w
     - slow
     - setup
     - +0.3309
     - +0.2561
     - -0.0748
     - +0.2564
     - -0.0745
   * - 150
     - channel
     - w
     - slow
     - hold
     - +0.3044
     - +0.3181
     - +0.0137
     - +0.3181
     - +0.0137
   * - 150
     - channel
     - w
     - typ
     - setup
     - +2.1152
     - +2.0255
     - -0.0897
     - +2.1103
     - -0.0049
   * - 150
     - channel
     - w
     - typ
     - hold
     - +0.1943
     - +0.1985
     - +0.0042
     - +0.1985
     - +0.0042
   * - 150
     - channel
     - w
     - fast
     - setup
     - +2.3535
     - +2.2703
     - -0.0832
     - +2.3475
     - -0.0060
   * - 150
     - channel
     - w
     - fast
     - hold
     - +0.1090
     - +0.1138
     - +0.0048
     - +0.1136
     - +0.0046
   * - 150
     - channel
     - n
     - slow
     - setup
     - +3.6639
     - +3.5892
     - -0.0747
     - +3.5894
     - -0.0745
   * - 150
     - channel
     - n
     - slow
     - hold
     - +0.3044
     - +0.3181
     - +0.0137
     - +0.3181
     - +0.0137
   * - 150
     - channel
     - n
     - typ
     - setup
     - +5.4482
     - +5.3585
     - -0.0897
     - +5.4433
     - -0.0049
   * - 150
     - channel
     - n
     - typ
     - hold
     - +0.1943
     - +0.1985
     - +0.0042
     - +0.1985
     - +0.0042
   * - 150
     - channel
     - n
     - fast
     - setup
     - +5.6865
     - +5.6033
     - -0.0832
     - +5.6805
     - -0.0060
   * - 150
     - channel
     - n
     - fast
     - hold
     - +0.1090
     - +0.1138
     - +0.0048
     - +0.1136
     - +0.0046
   * - 150
     - channel
     - shift
     - slow
     - setup
     - +26.5410
     - +26.5214
     - -0.0196
     - +26.5210
     - -0.0200
   * - 150
     - channel
     - shift
     - slow
     - hold
     - +0.3043
     - +0.3181
     - +0.0138
     - +0.3181
     - +0.0138
   * - 150
     - channel
     - shift
     - typ
     - setup
     - +27.5100
     - +27.5096
     - -0.0004
     - +27.5101
     - +0.0001
   * - 150
     - channel
     - shift
     - typ
     - hold
     - +0.1943
     - +0.1985
     - +0.0042
     - +0.1985
     - +0.0042
   * - 150
     - channel
     - shift
     - fast
     - setup
     - +28.0750
     - +28.0778
     - +0.0028
     - +28.0781
     - +0.0031
   * - 150
     - channel
     - shift
     - fast
     - hold
     - +0.1090
     - +0.1138
     - +0.0048
     - +0.1137
     - +0.0047
   * - 150
     - tile
     - w
     - slow
     - setup
     - +0.5970
     - +0.6363
     - +0.0393
     - +0.6372
     - +0.0402
   * - 150
     - tile
     - w
     - slow
     - hold
     - +0.3308
     - +0.3394
     - +0.0086
     - +0.3391
     - +0.0083
   * - 150
     - tile
     - w
     - typ
     - setup
     - +2.8023
     - +2.6731
     - -0.1292
     - +2.8421
     - +0.0398
   * - 150
     - tile
     - w
     - typ
     - hold
     - +0.2023
     - +0.2027
     - +0.0004
     - +0.2027
     - +0.0004
   * - 150
     - tile
     - w
     - fast
     - setup
     - +3.3953
     - +3.3959
     - +0.0006
     - +3.3945
     - -0.0008
   * - 150
     - tile
     - w
     - fast
     - hold
     - +0.1196
     - +0.1204
     - +0.0008
     - +0.1204
     - +0.0008
   * - 150
     - tile
     - n
     - slow
     - setup
     - +3.1588
     - +3.1512
     - -0.0076
     - +3.1513
     - -0.0075
   * - 150
     - tile
     - n
     - slow
     - hold
     - +0.3308
     - +0.3394
     - +0.0086
     - +0.3391
     - +0.0083
   * - 150
     - tile
     - n
     - typ
     - setup
     - +3.9495
     - +3.9453
     - -0.0042
     - +3.9455
     - -0.0040
   * - 150
     - tile
     - n
     - typ
     - hold
     - +0.2023
     - +0.2027
     - +0.0004
     - +0.2027
     - +0.0004
   * - 150
     - tile
     - n
     - fast
     - setup
     - +4.3125
     - +4.3101
     - -0.0024
     - +4.3103
     - -0.0022
   * - 150
     - tile
     - n
     - fast
     - hold
     - +0.1196
     - +0.1204
     - +0.0008
     - +0.1204
     - +0.0008
   * - 150
     - tile
     - shift
     - slow
     - setup
     - +2.4857
     - +2.4805
     - -0.0052
     - +2.4810
     - -0.0047
   * - 150
     - tile
     - shift
     - slow
     - hold
     - +0.2562
     - +0.3393
     - +0.0831
     - +0.3391
     - +0.0829
   * - 150
     - tile
     - shift
     - typ
     - setup
     - +4.0486
     - +4.0457
     - -0.0029
     - +4.0459
     - -0.0027
   * - 150
     - tile
     - shift
     - typ
     - hold
     - +0.2023
     - +0.2026
     - +0.0003
     - +0.2027
     - +0.0004
   * - 150
     - tile
     - shift
     - fast
     - setup
     - +4.6451
     - +4.6164
     - -0.0287
     - +4.6164
     - -0.0287
   * - 150
     - tile
     - shift
     - fast
     - hold
     - +0.1196
     - +0.1204
     - +0.0008
     - +0.1204
     - +0.0008

The runs were ``scripts/check_handoff.py --jobs 4`` with each grade's periods, from ``e01c512`` (before) and from the working tree with the change (after), each in a folder of its own. The read-back of the release 4.0.1 layouts is given in that release's record.

Reference registers on the routed wires
---------------------------------------

On the re-laid tile of release 4.0.1 (``runs/2026-12-25-bin-sum-hold-buffer.rst``) the check failed once more at the specification's grade, in mode shift at the slow corner: hold +0.3481 ns read back against +0.2396 ns at sign-off, 0.1085 ns apart (release 4.0: 0.083 ns). The sign-off's worst hold path there is ``casc_in_valid`` into ``u_cascade_delay.port_valid``, whose input delay counts from the register nearest the mean arrival of the ``tck`` port registers. In mode shift ``tck`` runs through both roots, so those registers lie on the processing tree and on the sample tree. The sign-off picked ``u_ifft.u_stage6.g_banked.g_bank[3].delay_re[1][1]``, while the hand-off SDC named ``u_cascade_add.casc_out_data[26]``, whose clock arrives 0.226, 0.147 and 0.111 ns after the mean at the slow, typical and fast corners.

The flow wrote the hand-off SDC in a session with both corners loaded and no parasitics read, so it ranked the registers by arrivals that mixed both corners on unextracted wires. Those agree with the sign-off on one tree but not across two trees of different depth. ``flow/grade_sdc.tcl`` now reads the routed level with the slow corner's library and SPEF before its constraints, as the sign-off's slow session does, and the shift constraints name ``u_ifft.u_stage6.g_banked.g_bank[3].delay_re[0][17]``. A session with one library writes no library in its driver lines, so ``flow/handoff_sdc.py`` takes driver lines with or without one.

.. list-table:: Tile, release 4.0.1 layout, specification's grade
   :header-rows: 1

   * - Mode, corner, side
     - Sign-off (ns)
     - Read back before (ns)
     - Read back after (ns)
   * - shift, slow, hold
     - +0.2396
     - +0.3481
     - +0.2388
   * - shift, slow, setup
     - +3.4037
     - +3.3814
     - +3.3814
   * - shift, typical, setup
     - +4.3156
     - not compared
     - +4.3202

After the change ``make check-handoff CHECK_GRADE=133`` passes, with every tile figure within 0.023 ns of the sign-off and the largest difference of both levels 0.075 ns (the channel in modes W and N at the slow corner, setup). The figures of both grades on the release layouts are in the release 4.0.1 record.
