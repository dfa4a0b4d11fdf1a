Power of release 1.1, by unit and cell class
============================================

The sign-off power check was run alone on the release 1.1 layouts of both levels, built from a clean checkout of ``e1f32e5`` (``make gds views`` and the release 1.1 change stage), with ``signoff run signoff/ttd_channel_eco.toml --only power`` and ``signoff run signoff/ttd_tile_eco.toml --only power``, each with its own ``--out``. Both reproduce the whole runs of release 1.1: 52.132 mW for a channel, and 46.528 mW for the tile's own cells, which with four channels at 52.132 mW gives the 255.06 mW of the tile's whole run. A run of the power check alone counts the channels at what their Liberty states, nothing, so the tile's figure here is the top's own.

``scripts/power_breakdown.py`` sums the sign-off's ``power/instances.tsv`` by cell class and by the first level of hierarchy, and checks that the instances add up to the report's ``power_mw``. Combinational cells, repair buffers and tree buffers carry no unit in their names after flat synthesis, so they stand in one row of their own.

Channel
-------

::

   Channel, release 1.1 by cell class, 52.13 mW
   
   ==================================================  =====  =====  =====
   Class                                               Cells  mW     Share
   ==================================================  =====  =====  =====
   scan flip-flops                                     4286   27.65  53.0%
   other flip-flops and latches                        304    0.07   0.1%
   clock gates                                         6      0.02   0.0%
   clock tree buffers                                  853    7.22   13.8%
   combinational cells                                 27570  9.97   19.1%
   SRAMs                                               2      7.21   13.8%
   physical cells                                      54171  0.00   0.0%
   FFT delay-line flip-flops (of the scan flip-flops)  2204   14.63  28.1%
   ==================================================  =====  =====  =====
   
   Channel, release 1.1 by unit, units of 0.5% or more
   
   ========================================  =====  =====  ===============  ===========  ==================  ===================  =====
   Unit                                      Cells  mW     scan flip-flops  clock gates  clock tree buffers  combinational cells  SRAMs
   ========================================  =====  =====  ===============  ===========  ==================  ===================  =====
   u_fft                                     2828   18.89  18.89            0.01         0.00                0.00                 0.00
   (top level: tree, repair, ports, spares)  82369  17.25  0.00             0.00         7.22                9.97                 0.00
   u_rotator                                 844    5.88   5.88             0.00         0.00                0.00                 0.00
   u_overlap                                 369    5.68   0.63             0.00         0.00                0.00                 5.05
   u_calibration                             623    4.25   2.09             0.00         0.00                0.00                 2.16
   ========================================  =====  =====  ===============  ===========  ==================  ===================  =====
   
   Channel, release 1.1, the sign-off figures
   
   ======================  =====
   Figure                  mW
   ======================  =====
   power_mw                52.13
   clock_power_mw          7.24
   sequential_power_mw     27.65
   combinational_power_mw  10.04
   macro_power_mw          7.21
   internal_power_mw       39.63
   switching_power_mw      12.49
   leakage_power_mw        0.01
   ======================  =====
   

Tile without its channels
-------------------------

::

   Tile without its channels, release 1.1 by cell class, 46.53 mW
   
   ==================================================  =====  =====  =====
   Class                                               Cells  mW     Share
   ==================================================  =====  =====  =====
   scan flip-flops                                     4221   22.96  49.4%
   other flip-flops and latches                        210    0.20   0.4%
   clock gates                                         11     0.02   0.1%
   clock tree buffers                                  875    7.09   15.2%
   combinational cells                                 21522  7.99   17.2%
   SRAMs                                               2      8.26   17.8%
   channel partitions                                  4      0.00   0.0%
   physical cells                                      64334  0.00   0.0%
   FFT delay-line flip-flops (of the scan flip-flops)  2374   14.76  31.7%
   ==================================================  =====  =====  =====
   
   Tile without its channels, release 1.1 by unit, units of 0.5% or more
   
   ========================================  =====  =====  ===============  ===========  ==================  ===================  =====
   Unit                                      Cells  mW     scan flip-flops  clock gates  clock tree buffers  combinational cells  SRAMs
   ========================================  =====  =====  ===============  ===========  ==================  ===================  =====
   u_ifft                                    3038   19.13  19.12            0.01         0.00                0.00                 0.00
   (top level: tree, repair, ports, spares)  86405  15.20  0.01             0.00         7.09                7.98                 0.00
   u_cascade_delay                           676    6.82   1.66             0.00         0.00                0.00                 5.16
   u_output_buffer                           362    3.66   0.56             0.00         0.00                0.00                 3.10
   u_bin_sum                                 52     0.38   0.38             0.00         0.00                0.00                 0.00
   u_block_framing                           73     0.35   0.35             0.00         0.00                0.00                 0.00
   u_config                                  52     0.27   0.27             0.00         0.00                0.00                 0.00
   ========================================  =====  =====  ===============  ===========  ==================  ===================  =====
   
   Tile without its channels, release 1.1, the sign-off figures
   
   ======================  =====
   Figure                  mW
   ======================  =====
   power_mw                46.53
   clock_power_mw          7.13
   sequential_power_mw     23.03
   combinational_power_mw  8.10
   macro_power_mw          8.26
   internal_power_mw       35.42
   switching_power_mw      11.10
   leakage_power_mw        0.01
   ======================  =====
   

Reading
-------

Scan flip-flops take 53% of a channel and 49% of the tile's own power, and nearly all of a flip-flop's 6.6 uW is internal power of its clock pin. The delay lines of the FFT (2,204 flip-flops) take 14.63 mW of a channel, 28%, and those of the IFFT (2,374) 14.76 mW of the tile's own 46.53 mW, 32%. Every word of a line is clocked in every pipeline cycle, although only one word enters and one leaves. The clock tree buffers take another 7.2 mW at each level, and part of them feed the same lines. The SRAMs (7.2 and 8.3 mW) already select a port only in a cycle with an access. This table is the reason for the banked delay lines of release 2.0 (specification, section Release 2.0).

Budget figures of release 1.1
-----------------------------

The chip's budget figures were taken from the sign-off command, with configurations that set the mode and corner of its power check (``signoff/ttd_*_budget_w_fast.toml`` and ``signoff/ttd_*_budget_n_typ.toml``, run with ``--only power``). Mode N runs the testbench's ``mode_n`` stream, whose clocks run at the mode N periods. The tile's figure is its own plus four times the channel's, because a run of one check counts the channels at nothing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Channel (mW)
     - Tile own (mW)
     - Tile with four channels (mW)
   * - Mode W, typical corner (sign-off's power target)
     - 52.13
     - 46.53
     - 255.06
   * - Mode W, fast corner
     - 64.51
     - 57.36
     - 315.41
   * - Mode N, typical corner
     - 31.47
     - 29.97
     - 155.86

These replace, for the budget, the release 1.0.1 figures of the project's own power script (334.63 mW at W fast and 180.59 mW at N typical). That script reads the flat tile on the busiest window of the workload, and the sign-off averages the whole run, start included, which is the likely reason why its figures are lower although it reads each scan flip-flop higher. The two were not compared instance by instance.
