Interface
=========

This chapter gives everything that is seen at the ports of the tile (``ttd_tile``) and of the element channel partition (``ttd_channel``): the ports, the stream and packet formats, the resets and the outcome wherever two requests meet on one resource. The function behind it is described in the specification.

Tile ports
----------

Every data port is synchronous to ``sclk``. Input budgets count from the mean clock arrival at the port registers and are the same absolute figures in modes W and N.

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 52

   * - Port
     - Dir
     - Edge
     - Description
   * - ``elem0_i[15:0]`` to ``elem3_i[15:0]``
     - in
     - west
     - In-phase sample of element 0 to 3, two's complement. Input delay 0.5 ns min, 4.5 ns max.
   * - ``elem0_q[15:0]`` to ``elem3_q[15:0]``
     - in
     - west
     - Quadrature sample, as above.
   * - ``elem0_valid`` to ``elem3_valid``
     - in
     - west
     - Sample valid. A sample without valid is taken as zero. The slot still counts.
   * - ``casc_in_data[31:0]``
     - in
     - west
     - Upstream running sum (I in bits 31 to 16, Q in bits 15 to 0) or a packet word. Input delay 0.5 ns min, 5.5 ns max.
   * - ``casc_in_valid``
     - in
     - west
     - Upstream word valid.
   * - ``casc_in_pkt``
     - in
     - west
     - The word is a packet word.
   * - ``casc_in_blk``
     - in
     - west
     - Block strobe. Marks the first new sample of a block, on the cascade and on the four element streams in the same cycle.
   * - ``casc_out_data[31:0]``
     - out
     - east
     - Running sum with this tile's beam added, or a forwarded packet word. Output delay 0 ns min, 5.0 ns max.
   * - ``casc_out_valid``, ``casc_out_pkt``, ``casc_out_blk``
     - out
     - east
     - Valid, packet flag and block strobe of the output word.
   * - ``pclk_w``
     - in
     - north
     - Processing clock for mode W, 133.33 MHz.
   * - ``pclk_n``
     - in
     - north
     - Processing clock for mode N, 88.89 MHz.
   * - ``sclk``
     - in
     - north
     - Sample clock, 88.89 MHz in mode W and 59.26 MHz in mode N, asynchronous to both processing clocks.
   * - ``tck``
     - in
     - north
     - Test clock, 25 MHz. Drives both clock roots while ``test_mode`` is high.
   * - ``mode_sel``
     - in
     - north
     - Processing clock select, 0 for ``pclk_w`` and 1 for ``pclk_n``. Asynchronous, may change at any time.
   * - ``prst_n``
     - in
     - north
     - Processing reset, active low, asynchronous assertion.
   * - ``srst_n``
     - in
     - north
     - Sample reset, active low, asynchronous assertion.
   * - ``test_mode``
     - in
     - north
     - Scan test. Puts ``tck`` on both clock roots and holds every reset inactive. Static during operation.
   * - ``scan_en``
     - in
     - north
     - Scan shift enable. Also opens every clock gate.
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - north
     - Scan chains. Chains 0 to 3 are the tile's own, and chain 4 + 4c + j is chain j of element channel c. Shifted on ``tck``. Tied low in the RTL and connected when the chains are stitched.

Element channel ports
---------------------

The four channel instances are ``u_channel0`` to ``u_channel3``. Inputs from the tile are driven by tile registers, and every channel output leaves from a register at the channel boundary.

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 52

   * - Port
     - Dir
     - Edge
     - Description
   * - ``sclk``
     - in
     - east
     - Sample clock root, ``tck`` in scan test.
   * - ``pclk``
     - in
     - east
     - Processing clock root (``pclk_w`` or ``pclk_n`` through the glitch-free mux), ``tck`` in scan test.
   * - ``srst_n``
     - in
     - east
     - Sample-side reset of the channel, synchronous release on ``sclk``. Asserted while either tile reset is asserted.
   * - ``prst_n``
     - in
     - east
     - Processing-side reset of the channel, synchronous release on ``pclk``. Asserted while either tile reset is asserted.
   * - ``elem_i[15:0]``, ``elem_q[15:0]``, ``elem_valid``
     - in
     - west
     - Element sample straight from the tile's west ports.
   * - ``blk_start``
     - in
     - west
     - Registered block start from the tile. High for one ``sclk`` cycle, one cycle after the block's first new sample was on ``elem_*``.
   * - ``frame_start``
     - in
     - east
     - Start of a frame, one ``pclk`` cycle. Frames start at least 66 ``pclk`` cycles apart.
   * - ``frame_tag[7:0]``
     - in
     - east
     - Block number of the frame, valid with ``frame_start``.
   * - ``cfg_delay_we``, ``cfg_delay[12:0]``
     - in
     - east
     - Delay change for this channel, in 1/256 sample (0 to 4096), applied at block ``cfg_block``.
   * - ``cfg_page_we``, ``cfg_page[1:0]``
     - in
     - east
     - Coefficient page change for this channel, applied at block ``cfg_block``.
   * - ``cfg_block[7:0]``
     - in
     - east
     - Block number at which a delay or page change takes effect.
   * - ``cfg_coef_we``, ``cfg_coef_addr[7:0]``, ``cfg_coef_data[31:0]``
     - in
     - east
     - Coefficient write: page in address bits 7 and 6, bin in bits 5 to 0, I in data bits 31 to 16 and Q in bits 15 to 0.
   * - ``bin_valid``
     - out
     - east
     - A bin of the current output frame is on ``bin_i``, ``bin_q`` and ``bin_index``.
   * - ``bin_index[5:0]``
     - out
     - east
     - Bin number k in natural order. Bins leave in bit-reversed order.
   * - ``bin_i[17:0]``, ``bin_q[17:0]``
     - out
     - east
     - Calibrated and rotated bin, two's complement.
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - east
     - Scan enable and chains. Chain 0 holds the ``sclk`` registers and chains 1 to 3 the ``pclk`` registers.
