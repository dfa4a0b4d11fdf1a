Bin sum hold buffer
===================

The tile's worst path of release 4.0 ran from a channel's rotator output into ``u_bin_sum.sum_i[12]`` (+0.597 ns at 150 MHz), and a hold buffer (``hold29095``, ``sg13g2_buf_1``) sat on that register's ``D`` pin, 0.141 ns of the path at the slow corner. This record finds which check called for it and removes it at the cause.

No mode, corner or path needs the buffer. In the sign-off's sessions of release 4.0 the ``D`` pin has +0.554 ns of hold at the fast corner with the buffer, about +0.514 ns without its 0.040 ns, and the same in modes W, N and shift, whose sessions time ``D`` alike. The scan input ``SCD`` of the same register is the one that needs hold cells (+0.269 ns at the fast corner, with ``hold29062`` on it).

Cause
-----

The buffer was placed by the hold repair on global routes (it is absent from ``7_clock_tree.v`` and present in ``8_global_route.v``). That stage was run again from the release 4.0 database of the clock tree stage, at 8 threads and the 150 MHz grade's periods, with the same counts as the build (49 buffers from the design repair, 2 and 111 hold buffers). Before its hold repair, the ``D`` pin read +0.327 ns of hold at ``w_fast``, ``n_fast`` and ``shift_fast`` and +0.986 ns at the slow scenes, far above the margin of 0.1 ns. Among the 83 ends under the margin was ``u_bin_sum.sum_i[12]$_DFF_PP0_/SCD`` at +0.024 ns (``w_fast``), with nine other scan inputs of the bin sum. After the repair the ``D`` pin had the buffer and read +0.370 ns.

The placement tool's hold repair by default also keeps slack in hand at ends that already meet the margin. With its option to repair only the ends that miss, the same stage placed 75 hold buffers and none on that ``D`` pin, which kept +0.327 ns. The same default placed 1,063 of the tile's 1,410 hold cells in the repair on routed wires, where only 13 ends were under the margin.

Fix
---

The tile's settings ask hold repair to leave ends that meet the margin as they are, and a hook of the placement tool passes this to all three repairs (clock tree, global route, routed wires). The channel keeps release 4.0's commands and its layout, byte for byte. Each attempt below re-laid the tile from the floorplan, and the figures come from ``signoff run --only slack,electrical`` (and ``power`` where given) on that layout.

.. list-table:: Attempts on the tile
   :header-rows: 1

   * - Attempt
     - Hold cells
     - Setup (ns)
     - Setup at 150 MHz (ns)
     - Hold (ns)
     - Tile power, own cells (mW)
   * - release 4.0, every end padded, margin 0.1 ns
     - 1,410
     - +1.430
     - +0.597
     - +0.120
     - 35.703, 40.037 at 150 MHz
   * - misses only, margin 0.1 ns
     - 332
     - +1.420
     - +0.587
     - +0.090
     - not run
   * - misses only, margin 0.13 ns
     - 1,284
     - +1.459
     - +0.626
     - +0.113
     - not run
   * - misses only, margin 0.14 ns (kept)
     - 1,833
     - +1.526
     - +0.693
     - +0.123
     - 35.725, 40.061
   * - misses only, 0.1 ns before routing and 0.14 ns on routed wires
     - 1,636
     - +1.420
     - +0.587
     - +0.123
     - 35.623, 39.947

With the margin of 0.1 ns alone the final stage lost 0.005 ns of the routed hold figure and the sign-off read another 0.006 ns less, +0.090 ns against release 4.0's +0.120 ns. The margin of 0.14 ns covers the loss of the final stage (0.140 ns routed, 0.127 ns final, +0.123 ns at sign-off). Aiming higher only on the routed wires kept the hold figure and the power but gave the same global routes as the margin of 0.1 ns, whose detailed routes left the bin sum path at +0.587 ns. The kept attempt is the one whose figures hold release 4.0's in setup and hold at both grades. Its own cells draw 0.022 and 0.024 mW more than release 4.0's in the sign-off's power check of the tile alone, 0.06%, which the release record lists.

In the kept layout no hold cell lies on the bin sum path, and 5 of the 992 worst setup ends at 150 MHz have a hold cell in their path (release 4.0: 11). The tile's worst setup path at 150 MHz is now ``u_channel0/frame_start`` (+0.692 ns), then ``u_bin_sum.sum_q[19]`` (+0.702 ns), and ``u_bin_sum.sum_i[12]`` has +0.723 ns.

.. list-table:: ``u_channel0`` into ``u_bin_sum.sum_i[12]``, worst slack at the ``D`` pin in the sign-off's sessions (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, release 4.0
     - Setup, after
     - Setup at 150 MHz, release 4.0
     - Setup at 150 MHz, after
     - Hold, release 4.0
     - Hold, after
   * - w
     - slow
     - +1.430
     - +1.556
     - +0.597
     - +0.723
     - +1.377
     - +1.265
   * - w
     - typ
     - +3.656
     - +3.711
     - +2.823
     - +2.878
     - +0.859
     - +0.784
   * - w
     - fast
     - +4.923
     - +4.963
     - +4.090
     - +4.130
     - +0.554
     - +0.502
   * - n
     - slow
     - +5.180
     - +5.306
     - +3.930
     - +4.056
     - +1.377
     - +1.265
   * - n
     - typ
     - +7.406
     - +7.461
     - +6.156
     - +6.211
     - +0.859
     - +0.784
   * - n
     - fast
     - +8.673
     - +8.713
     - +7.423
     - +7.463
     - +0.554
     - +0.502
   * - shift
     - slow
     - +33.180
     - +33.306
     - +33.180
     - +33.306
     - +1.377
     - +1.265
   * - shift
     - typ
     - +35.406
     - +35.461
     - +35.406
     - +35.461
     - +0.859
     - +0.784
   * - shift
     - fast
     - +36.673
     - +36.713
     - +36.673
     - +36.713
     - +0.554
     - +0.502

The hold figures are the same at both grades. Hold at the ``D`` pin fell by 0.05 to 0.11 ns with the buffer gone and remains at least +0.502 ns. The probe sessions repeated the sign-off's own timing sessions with ``report_checks`` to the register's pins added. No exception was added.
