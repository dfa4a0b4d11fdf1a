IFFT W16 twiddle multiply by constants
======================================

At placement on commit ``f4c759e``, slow corner, mode w, the tile missed setup on ``pclk_w`` by 0.752 ns (TNS -24.352 ns over 67 endpoints). Every failing endpoint was a product register of the IFFT's W16 multiply, where ``ttd_cmul`` multiplies the 21-bit output of stage 2 by the 16-bit twiddle register. The worst path in ``build/ttd_tile/reports/timing_w.txt`` was::

   Startpoint: u_ifft.twiddle16_im[3]$_DFF_PP0_
   Endpoint: u_ifft.u_twiddle16_multiply.product_ri[25]$_DFF_PP0_
        2    0.069    0.245    0.510    0.510 ^ u_ifft.twiddle16_im[3]$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
        1    0.074    0.080    0.259    0.770 ^ max_length49636/X (sg13g2_buf_8)
        ...
        6    0.076    0.048    0.148    1.464 ^ max_length78469/X (sg13g2_buf_16)
        ...
        1    0.134    1.729    1.353    7.229 ^ remap66833/Y (sg13g2_xnor2_1)
                                        -0.752   slack (VIOLATED)

The channel's FFT, with the same multiply at 18 bits, met timing with 0.806 ns to spare.

Diagnosis
---------

The path has two parts. About 4.4 ns of it is the general 21 x 16 multiplier, in which each twiddle bit drives the partial products of two multipliers, and synthesis already estimated the tile's multiplies 1.35 ns short of the clock. The rest is wire. Five buffers after the twiddle register take 1 ns, and the last gate drives 0.134 pF in 1.35 ns. The wire comes from the floorplan. The synthesized netlist is flat, so only registers kept the ``u_ifft`` name that puts a cell into the east column. In that floorplan the column held little more than the registers of its modules (3,113 cells after the change), and the IFFT's gates were placed in the spine. The record "Tile routes through the spine's east end" describes the same fault from the side of routing.

Fix
---

The W16 twiddles take only the magnitudes 0, 6270, 11585, 15137 and 16384, so ``ttd_fft_twiddle16`` is now the W16 multiply itself. ``model/gen_twiddles.py`` writes it from the twiddle rule. It looks up the magnitudes and signs of w_re and w_im a cycle ahead, forms both input parts times each magnitude by shifts and additions, picks the four products, and then adds, rounds and saturates them as ``ttd_cmul`` does. The bits and the latency of 72 valid cycles are unchanged, and ``ttd_fft64`` and ``ttd_ifft64`` both use it. ``ttd_cmul`` and the ports of both transforms are unchanged. The unit test gained a testbench that compares both multipliers of the design with ``cmul`` of the model.

.. list-table:: Cells after synthesis
   :header-rows: 1

   * - Level
     - Cells before
     - Cells after
     - Registers before
     - Registers after
     - Area before (um2)
     - Area after (um2)
   * - ``ttd_channel``
     - 30,530
     - 28,234
     - 4,314
     - 4,286
     - 654,819
     - 632,829
   * - ``ttd_tile``
     - 24,635
     - 21,798
     - 4,259
     - 4,231
     - 599,215
     - 572,610

The synthesis estimate for the tile improved from 1.35 to 0.94 ns short, with the IFFT's W64 multiply as its latest path.

Results
-------

The first run after the change used the flow of commit ``f4c759e``, as the figures before did, so the IFFT's gates still stood in the spine. The tile then missed ``pclk_w`` by 2.960 ns (TNS -125.059 ns). The cone of ``u_ifft.u_stage2.out_im[9]`` was placed at x = 2,130 to 2,180 um, about 900 um west of its registers in the column, and setup repair ended with a chain of ``sg13g2_buf_1`` on that net::

   Startpoint: u_ifft.u_stage2.out_im[9]$_DFF_PP0_
   Endpoint: u_ifft.u_twiddle16_multiply.product_ii[32]$_DFF_PP0_
        1    0.071    0.457    0.573    2.153 ^ max_length72364/X (sg13g2_buf_1)
        3    0.445    2.731    1.636    3.789 ^ max_length72237/X (sg13g2_buf_1)
        6    0.039    0.368    1.454    5.243 v _18546_/Y (sg13g2_inv_8)
        ...
                                        -2.960   slack (VIOLATED)

The second run used the flow of the working tree on top of commit ``3cbebe6``, which gives each unnamed gate the fence of the cells that it shares nets with. Both levels then meet ``pclk_w`` and ``pclk_n`` in modes w and n. In the tile the W16 multiply's worst endpoint has 2.026 ns of slack and the W64 multiply's 1.803 ns, and the worst ``pclk_w`` path is the processing reset into ``u_channel1``.

.. list-table:: Worst setup slack at placement, slow corner (ns)
   :header-rows: 1

   * - Level
     - Mode
     - Clock
     - Before
     - After, flow of ``f4c759e``
     - After, gates fenced by their nets
   * - ``ttd_tile``
     - w
     - ``pclk_w``
     - -0.752
     - -2.960
     - 1.462
   * - ``ttd_tile``
     - w
     - ``pclk_n``
     - 4.367
     - 4.345
     - 4.446
   * - ``ttd_tile``
     - w
     - ``sclk``
     - 4.228
     - 4.192
     - -2.385
   * - ``ttd_tile``
     - n
     - ``pclk_w``
     - 4.505
     - 4.519
     - 4.517
   * - ``ttd_tile``
     - n
     - ``pclk_n``
     - 1.738
     - 0.790
     - 4.135
   * - ``ttd_tile``
     - n
     - ``sclk``
     - 4.229
     - 4.193
     - 3.240
   * - ``ttd_channel``
     - w
     - ``pclk``
     - 0.806
     - 0.913
     - 0.805
   * - ``ttd_channel``
     - w
     - ``sclk``
     - 5.003
     - 5.003
     - 4.742
   * - ``ttd_channel``
     - n
     - ``pclk``
     - 4.556
     - 4.663
     - 4.555

To tell the multiplier's share from the floorplan's, both versions of the RTL were also placed in a trial copy in which synthesis kept ``ttd_ifft64`` and ``ttd_bin_sum`` as modules, so that their gates carried the instance names into the column.

.. list-table:: IFFT multiplies with their gates in the column, mode w (ns)
   :header-rows: 1

   * - Endpoints
     - ``ttd_cmul`` for W16
     - Constant W16 multiply
   * - ``u_ifft.u_twiddle16_multiply``
     - 1.739
     - 2.018
   * - ``u_ifft.u_twiddle64_multiply``
     - 1.692
     - 1.437

The placement of the IFFT's gates decides the miss. The constant multiply gains about 0.3 ns on the W16 endpoints and 2,300 to 2,800 cells a level, but on its own it made the tile worse under the old floorplan.

Tests
-----

``python3 tests/unit/fft_vectors.py`` passed with seeds 1 and 2. Each seed compared 7,680 FFT bins, 7,680 IFFT outputs and 15,360 products of each W16 multiplier bit for bit, with a latency of 72 valid cycles in both transforms. The vectors saturated the W16 step once in the FFT and 100 and 71 times in the IFFT. With one term of a constant dropped, all three testbenches failed. The tile's unit tests in ``tests/unit/run_top.sh``, which build the tile with the IFFT, passed 18 of 18. Verilator lint with ``-Wall`` is clean for ``ttd_fft64``, ``ttd_ifft64``, ``ttd_fft_twiddle16`` at both widths and the new testbench.

Not checked
-----------

- The tile still misses ``sclk`` in mode w on the working tree's flow, by 2.385 ns at ``A_DIN`` of the cascade delay SRAM, behind a hold buffer that drives 0.593 pF. This path does not pass through the IFFT.
- Neither run routed the tile. The channel of the second run was routed, and its final timing in mode w was 0.638 ns of setup slack (slow) and 0.134 ns of hold slack (fast).
- A formal proof that the constant multiply equals ``ttd_cmul`` with the table did not finish in 20 minutes and was stopped, so the equality rests on the tests.
- The equivalence of the stitched channel netlist with the RTL, the top-level testbench and sign-off were not run.
- The pictures of the runs were drawn outside the repository, and ``doc/images`` was not redrawn.
- ``make`` without a target builds only the tool version file, because the first rule of ``tools/tools.mk`` becomes the default goal, so both runs used ``make all``.
