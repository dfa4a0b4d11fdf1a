First placement of both levels
==============================

This run took the first complete RTL (commit ``f4c759e``) through synthesis, floorplan, scan swap, power grid, global placement, scan stitching and detailed placement at both levels, with the slow corner, ideal clocks and parasitics estimated from placement.

The first synthesis came out well above the plan's sizes:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Plan
   * - ``ttd_channel``
     - 30,530
     - 4,314
     - 17,000
   * - ``ttd_tile`` (own)
     - 24,471
     - 4,257
     - 15,000

Three complex multipliers (the FFT's two twiddle multiplies and the calibration) make about half of the channel, and the flip-flop delay lines about half of the FFT's area. The IFFT alone is 18,523 cells of the tile. The FFT length stays 64, so the outline was re-derived from the measured cells at 52%: strips of 3083.52 x 457.38 um, a spine 291.06 um tall, an east column of 179.04 x 2163.42 um and a die of 3305.76 x 2203.74 um.

.. list-table:: Worst setup slack at placement (ns)
   :header-rows: 1

   * - Level, mode
     - pclk / pclk_w
     - pclk_n
     - sclk
   * - channel w
     - +0.806
     -
     - +5.003
   * - channel n
     - +4.556
     -
     - +10.628
   * - tile w
     - -0.752
     - +4.367
     - +4.228
   * - tile n
     - +4.505
     - +1.738
     - +4.229

The tile misses by 0.75 ns on 67 endpoints, all in the IFFT's W16 twiddle multiply, which multiplies 21-bit data by 16-bit twiddles in one stage. Synthesis already estimated these products 1.35 ns short. The channel's FFT has the same multiplier at 18 bits and passes by 0.81 ns. The fix is in the RTL and has its own record.

Not checked in this run: clock trees, hold, the fast corner, routing and IR drop. The tile's figures rest on the channel's placed abstract with ideal clocks, so they are estimates.
