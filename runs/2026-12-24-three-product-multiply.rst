Three-product complex multiplies
================================

The three general complex multiplies (``u_calibration.u_multiply``, ``u_fft.u_twiddle64_multiply`` and ``u_ifft.u_twiddle64_multiply``) now form three products instead of four, as described in the FFT document, section Twiddle multipliers. The products are b_re (a_re + a_im), a_im (b_re + b_im) and a_re (b_im - b_re), each one bit wider than before, so the second stage adds two products and the rounding constant as it did. No latency changed, and no alignment around the multiplies was touched.

The sums are placed by instance. The W64 table holds each twiddle's real part, sum and difference, so the coefficient side costs 16 more twiddle flip-flops and no delay. The calibration registers the bin's sum a cycle ahead from ``delayed_re[0]`` and ``delayed_im[0]``. Two sums remain in front of a multiplier: the data sum of the FFT and IFFT, taken from the stage output register, and the coefficient sums of the calibration, taken from the SRAM capture register. The SRAM's read into that register has only +0.42 ns after routing, so no sum can be formed before it.

Area
----

Synthesis at 6.667 ns with the flow's settings, slow corner. Flip-flops are counted at the area of their scan twin, as after the scan swap. The multiply alone is synthesized with its sums as ports, so the sums formed by the caller are counted in the enclosing unit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells before
     - Cells after
     - Flip-flops before
     - Flip-flops after
     - Cells with scan (um2) before
     - Cells with scan (um2) after
   * - ``ttd_cmul``, 18 by 16 bits
     - 4,970
     - 4,232
     - 172
     - 141
     - 57,475
     - 48,348
   * - ``ttd_cmul``, 19 by 16 bits
     - 5,186
     - 4,387
     - 178
     - 146
     - 59,900
     - 50,413
   * - ``ttd_calibration``
     - 5,556
     - 5,080
     - 358
     - 346
     - 72,391
     - 67,336
   * - ``ttd_fft64``
     - 15,065
     - 14,190
     - 2,835
     - 2,820
     - 297,543
     - 288,016
   * - ``ttd_ifft64``
     - 16,762
     - 15,736
     - 3,045
     - 3,029
     - 325,840
     - 315,809
   * - ``ttd_channel``
     - 29,573
     - 27,996
     - 4,295
     - 4,268
     - 516,726
     - 501,283
   * - ``ttd_tile`` (channels as boxes)
     - 22,399
     - 20,850
     - 4,239
     - 4,223
     - 451,467
     - 431,616

The outline of each level is unchanged, so the starting utilization of the channel falls from 52.95% to 51.80% and that of the tile's east column from 53.19% to 50.35% (``floorplan_size.txt``). The spine is unchanged at 48.6%.

Timing
------

Both levels were built to ``final`` at the 150 MHz grade from release 3.0's sources and from the changed ones, and each path class was read from the routed database with the slow corner's extracted parasitics in mode W:

.. list-table::
   :header-rows: 1

   * - Path into
     - Before (ns)
     - After (ns)
     - Worst path after
   * - ``u_calibration.u_multiply`` products
     - +0.385
     - +0.278
     - ``u_sram.rd_data[17]`` through the coefficient difference into ``product_im[21]``
   * - ``u_calibration.u_multiply`` outputs
     - +0.667
     - +0.467
     - ``product_common[14]`` into ``p_im[16]``
   * - ``u_fft.u_twiddle64_multiply`` products
     - +0.388
     - +0.401
     - ``twiddle64_sum[2]`` into ``product_re[34]``
   * - ``u_fft.u_twiddle64_multiply`` outputs
     - +0.528
     - +0.510
     - ``product_im[13]`` into ``p_im[4]``
   * - ``u_ifft.u_twiddle64_multiply`` products
     - +0.953
     - +0.762
     - ``u_stage4.out_im[3]`` through the data sum into ``product_common[34]``
   * - ``u_ifft.u_twiddle64_multiply`` outputs
     - +1.456
     - +1.264
     - ``product_im[10]`` into ``p_im[8]``
   * - Channel, every path (``w_slow``)
     - +0.385
     - +0.278
     - the calibration's coefficient path above
   * - Tile, every path (``w_slow``)
     - +0.953
     - +0.762
     - the IFFT's data path above

Hold is +0.115 ns at both levels at the fast corner (was +0.116 and +0.117). The calibration's coefficient path is now the channel's worst path. The sign-off command was not run on these layouts.

Equivalence and tests
---------------------

``tools/equiv_cmul.sh`` compares the four-product form (``tests/unit/cmul_four_product.sv``) with the synthesized three-product form, both behind the sums of ``tests/unit/cmul_pair.sv``, from a reset with free registers. The checker found no relation between the registers at either width and gave no answer:

.. list-table::
   :header-rows: 1

   * - Widths
     - Exit
     - Time (s)
     - Result
   * - 18 by 16 bits, output 18 (calibration and FFT)
     - 2
     - 969
     - no answer within the budget of 1,200 s
   * - 19 by 16 bits, output 19 (IFFT)
     - 2
     - 492
     - no answer within the budget of 600 s

At reduced widths the same job can decide. The pair ``cmul_four_8`` and ``cmul_three_8`` (8 by 6 bits, output 8, shift 4) is proved equivalent in 218 s (exit 0), and with its data sum one bit short the checker found a difference in 1 s (exit 1). At 10 by 8 and 12 by 10 bits it gave no answer within 300 s. The full widths rest on the unit testbench below.

The unit testbench ``tests/unit/cmul_tb.sv`` runs both forms side by side and compares them in every cycle: every combination of eight edge operands on all four inputs (the most negative and largest values and their neighbours, -1, 0, 1 and 2\ :sup:`13`), 85 rounding cases around ties, and 200,000 random cycles with edge and small operands mixed in. Both widths pass, with 204,183 cycles compared and both limits reached about 39,000 times each. With the data sum cut to the width of its operands (``-D NARROW_PRE_ADD``) the first edge cycles differ (three products give -131,072 where four give 0), and ``check-bad-inputs`` expects that failure.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Tile testbench, all nine runs, locked bench and the 150 MHz copy
     - BENCH PASS, latency 164 sclk in modes W and N, 0 mismatches on the workload, impulse and fft_saturation vectors
   * - ``tests/unit/fft_vectors.py`` (FFT, IFFT, W16 multiply, banked stages)
     - 6 passed, 0 failed
   * - ``tests/unit/run_top.sh``
     - 18 passed, 0 failed
   * - ``tests/unit/run_cmul.sh``
     - 2 passed, 0 failed
   * - ``make check-units``
     - passed

The output deadline margin was not measured again, because no latency changed. The mutant run of the sign-off command was not repeated, and the line numbers of ``ttd_calibration`` in the verification document are five lines short of the new file.
