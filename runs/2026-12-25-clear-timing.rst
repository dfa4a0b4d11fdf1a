Processing clear against the last edge at the coefficient SRAMs
===============================================================

``make check-clear-timing`` times the flat routed tile, one OpenSTA session a corner, with the clear arcs of the registers turned on. For each reset it bounds the last processing root edge that can still reach a coefficient SRAM's ``A_CLK`` (the fall of the mux gate's enable, the gate's setup and hold, the clock delay to the SRAM) and the earliest clear at any of its write pins, and asks that the clear come after the edge and the pin's hold.

The first routed release 4.2 tile (``24b57b2``), which cleared the processing domain on ``prst_n`` through ``process_clear`` but asserted it synchronously on a running root for ``srst_n``, failed the second part. The path from the synchronizer through the channel's reset stage, its reset tree and the page queue's ``change_block`` to the collision compare took 12.6 ns to ``A_MEN``::

   FAIL  slow mode w: synchronous assertion setup fails at 168 write pins, worst -6.9572 ns, such as
         u_clocking.u_process_cross_reset.stage2$_DFF_PP0_/Q to u_channel1/u_calibration.u_sram.u_macro/A_MEN

So an ``srst_n`` could change a coefficient SRAM's write enable in the window of a running edge. From ``b723eb6`` on, ``srst_n`` stops the root too, two ``pclk_w`` edges after its fall (``root_stop``), the processing clear follows two edges after the stop, and the synchronizer's input is tied high, so no clear is made on a running root. On the build of ``1f8b82e``, at the 150 MHz grade (133 MHz in brackets), in ns:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - ``prst_n``, worst channel
     - ``srst_n``, worst channel
   * - slow, W
     - +6.405 (+7.238)
     - +12.558 (+14.224)
   * - slow, N
     - +6.851 (+7.684)
     - +13.005 (+14.671)
   * - fast, W
     - +6.609 (+7.442)
     - +13.063 (+14.729)
   * - fast, N
     - +6.673 (+7.506)
     - +13.127 (+14.793)

The worst path: the last edge reaches ``u_channel1``'s SRAM at 5.313 ns after the fall (gate enable at 2.028 ns, window 0.397 ns, 2.888 ns to ``A_CLK``), and the earliest clear reaches ``A_DIN[30]`` at 12.682 ns (``process_clear[1]`` at 3.498 ns, then 9.184 ns through the synchronizer, the channel's reset stage and ``held_data[30]``), against a hold of 0.965 ns. The check's bad inputs fail as they must: with the synchronizer cleared by ``prst_n`` the clear reaches ``A_DIN[30]`` 0.756 ns before the last edge, with ``root_stop``'s input tied high ``srst_n`` reaches no ``root_stop`` stage, and with the synchronizer's input on ``srst_n`` it is not tied high.

The bounds take root edges at any time, credit no reconvergence, and take the largest hold of each arc. A mode handover under way when a reset falls is not covered.
