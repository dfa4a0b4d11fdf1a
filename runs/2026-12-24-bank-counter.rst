One bank counter per transform
==============================

Each banked stage of release 3.0 had its own bank counter. All of them run on the transform's pipeline clock, reset to 0 with the lines and step by one at every edge, so after n edges the eight-bank counters read n mod 8 and the four-bank counter n mod 4, the low two bits of the same count. Each transform now holds one 3-bit counter that drives every banked stage, and stages of four banks take its two low bits. The transform's position counter was not used, because ``in_first`` clears it and it equals the edge count only while every frame starts at a multiple of 8.

The equivalence checker compared each new transform with its release 3.0 RTL from a reset, with its registers free and ``scan_en`` free.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Exit code
     - Time
   * - FFT, release 3.0 against the shared counter
     - equivalent
     - 0
     - 31 s
   * - IFFT, release 3.0 against the shared counter
     - equivalent
     - 0
     - 42 s
   * - FFT against ``tests/cases/fft_bank_select_bits.patch`` (stage 2 on bits 1 and 0 with bit 2 held at 0)
     - not equivalent
     - 1
     - 30 s

``tests/unit/fft_stage_banks_tb.sv`` now drives its three banked lines from one counter and compared 120,141 outputs with no difference. ``tests/unit/fft64_tb.sv`` and ``ifft64_tb.sv`` passed 7,680 bins each, and the FFT with the patch above failed 7,010 of 7,680. A stage wired to the counter's bits in another order, swapped or rotated, still selects each bank once in eight cycles, stays an exact delay of D cycles and cannot be told apart by any test. Only a wiring that leaves a bank unselected shows, which is why the bad input holds a bit at 0. The bad inputs were run by hand and are not part of ``make check-bad-inputs``. The tile testbench passed at both grades (``signoff run --only design,bench``).

.. list-table:: Unit synthesis at 6.667 ns
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Cells
     - Area (um2)
   * - FFT, release 3.0
     - 2,835
     - 14,924
     - 255,051
   * - FFT, shared counter
     - 2,830
     - 14,955
     - 254,762
   * - IFFT, release 3.0
     - 3,045
     - 16,601
     - 280,410
   * - IFFT, shared counter
     - 3,040
     - 16,646
     - 279,670

The five flip-flops saved in each transform are about 320 um2 with scan, and the rest of the difference is synthesis variation. The counter keeps mutant sites that only permute the banks (its reset value, a lost reset, bit 1 or 2 of the register or of its sum inverted), one set per transform in place of three counters' worth in the channel, and no output can show them. The mutant draw was not run on this change alone.
