Own checks on the final layouts
===============================

``make checks`` ran on the final databases of both levels, built by the flow of commit ``6e33a9f`` (the last layouts of ``2026-12-23-signoff-layout.rst``). All eight checks passed::

   checks: 8 passed, 0 failed

The flat tile, with the tile's netlist and SPEF and four copies of the channel's, 439,563 cells:

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - w slow
     - 0.803
     - 0.323
   * - w fast
     - 4.417
     - 0.114
   * - n slow
     - 3.588
     - 0.323
   * - n fast
     - 4.417
     - 0.114
   * - shift slow
     - 3.529
     - 0.323
   * - shift fast
     - 4.784
     - 0.114

Clocks of the flat tile at the slow corner::

   mode  clock    sinks  earliest   latest   skew  limit insertion  limit
   w     pclk_w   20119     2.473    2.751  0.278   0.60     2.914   5.10
   w     sclk      1266     1.711    1.770  0.059   0.80     1.881
   n     pclk_n   20119     2.461    2.738  0.277   0.60     2.902   5.10

The testbench's workload, mode_n and switch runs on the routed netlists gave latency 164 sclk in W and in N, and a shortest pulse of 3.750 ns both on the bench's copy of the mux and on the netlist's own processing root. The scan shift check passed through all 20 chains, and the four-state reset check on the RTL and the routed netlist left no control register unknown.

Flat timing takes each level's one extraction at both corners, where sign-off uses maximum RC at the slow corner and minimum RC at the fast one, so these figures are close to, not the same as, a flat sign-off.
