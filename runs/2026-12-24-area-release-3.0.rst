Area of release 3.0 by unit and cell class
==========================================

Release 4.0 must bring the starting utilization of every region down to the specification's 52% inside the frozen outlines (channel 2886.72 x 472.50 um, tile 3254.88 x 2169.72 um). Release 3.0 starts the channel at 52.95% and the tile's column at 53.19%, so the area was tabled by unit and class to find where it can be recovered.

``scripts/area_by_class.py`` was run on the release 3.0 build at the 150 MHz grade (the step of ``make area-table``, pointed at that build and not rebuilt). It read both levels' ``synth.v`` with their cell reports, the layout netlists from ``2_scan_swap.v`` to ``final.v``, the channel abstract and both ``floorplan_size.txt``, and wrote ``doc/area_by_class.rst``. Every flip-flop is counted as its scan twin, as the floorplan counts it. The run closes its sums and matches the floorplan's figures::

   pass  ttd_channel: 29571 cells, 516725.92 um2 with every flip-flop as its scan twin
   pass  ttd_tile: 22397 cells, 451467.32 um2 with every flip-flop as its scan twin
   pass  ttd_channel: scan netlist 516725.92 + added 59052.94 = final 575778.86 um2
   pass  ttd_tile: scan netlist 451322.17 + added 75559.55 = final 526881.73 um2
   [area] ttd_tile: the floorplan's sum leaves out config_ready$_DFF_PP1_ (72.58 um2)
   pass  channel: 52.95% as in .../ttd_channel/floorplan_size.txt
   pass  tile spine: 48.62% as in .../ttd_tile/floorplan_size.txt
   pass  tile column: 53.19% as in .../ttd_tile/floorplan_size.txt

Where the area is
-----------------

.. list-table:: Synthesized area by class (um2)
   :header-rows: 1

   * - Class
     - One channel
     - Tile's own cells
   * - Delay-line flip-flops
     - 139,963 (2,204 cells)
     - 150,931 (2,374 cells)
   * - Other flip-flops
     - 133,594
     - 120,258
   * - Clock gates
     - 802
     - 956
   * - Multipliers and adders
     - 234,238
     - 166,956
   * - Other combinational
     - 8,085
     - 12,322
   * - Tie cells
     - 44
     - 44
   * - Total
     - 516,726
     - 451,467

In the channel ``u_fft`` holds 298,535 um2, of which 139,963 um2 are its delay lines, and the largest arithmetic blocks are the calibration multiply (50,063 um2), the FFT's twiddle64 multiply (48,672 um2), the CORDIC stages (38,715 um2), the FFT butterflies (36,622 um2) and the twiddle16 multiply (29,688 um2). The column holds ``u_ifft`` (357,304 um2), ``u_bin_sum`` (9,288 um2) and ``u_clocking`` (1,314 um2). The IFFT's delay lines take 150,931 um2 of it, its twiddle64 multiply 67,479 um2, its butterflies 54,110 um2 and its twiddle16 multiply 37,187 um2.

What must be given back
-----------------------

.. list-table::
   :header-rows: 1

   * - Region
     - Release 3.0
     - Target
     - Cell area to give back (um2)
   * - Channel
     - 52.95%
     - 52%
     - 12,733, about 200 scan flip-flops of 63.5 um2
   * - Tile spine
     - 48.62%
     - 52%
     - none, 19,184 to spare
   * - Tile column
     - 53.19%
     - 52%
     - 8,233, about 130 scan flip-flops

The channel's figure applies to the one netlist that is placed four times, so the tile's synthesized area falls by 4 x 12,733 + 8,233 = 59,165 um2 in all. The spine's room cannot take column cells without a change of the column's region.

The layout adds 59,053 um2 to the channel's scan netlist (11.4%) and 75,560 um2 to the tile's (16.7%). The largest additions in the channel are repair buffers (20,833 um2), the clock tree (16,587 um2), hold buffers (9,956 um2), gates restructured by repair (5,039 um2), spare cells (4,380 um2) and 524 tie cells that repair puts on the SRAM pins (3,847 um2), less 8,393 um2 of cells that repair removes. These cells do not enter the starting utilization.

What the table cannot attribute
-------------------------------

Every combinational cell is unnamed after flat synthesis, so its unit and block are found by neighbourhood (the nearest named cell in its fan-out), as in the size table, and not by name. The butterfly rows also hold the delay lines' input selects and bank read multiplexers. Inside the flat rotator, the phase multiply, the angle path and the gain multiply are told apart only by the registers that they feed. Four tie cells a level stay unattributed. The cells that the layout adds carry no unit and are counted by name pattern only.

The floorplan's netlist reader passes over the tile's ``config_ready$_DFF_PP1_``, an unescaped instance name with a dollar sign, so its spine figure is 0.013 point low (48.632% with that register). The floorplan also splits the tile's unnamed gates into regions by its own rule, so the column's 368,057 um2 differs from the sum of its units in the unit table (367,906 um2). No layout was rebuilt, ``make area-table`` was not run through make, and the script has no bad-input case in ``make check-bad-inputs``.
