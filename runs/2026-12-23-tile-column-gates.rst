Tile routes through the spine's east end
========================================

The tile's first global route, on the placement of the working tree on top of commit ``a497965``, could not finish. With congestion allowed, the router left 147,337 tracks of overflow, and 13.8% of the die asked for more than it could carry. The worst place was the east end of the spine, between the output SRAM and ``u_channel1``, at up to 33 times the local capacity. About 2,200 nets had to leave the band of the spine and ``u_channel2`` through its east edge, where the router counted 599 tracks.

A count of the placed nets showed the cause. About 1,900 nets crossed a cut at x = 3000 um inside the spine's band, and 416 of those alone carried IFFT names. The floorplan put a cell into the east column only if its name matched ``u_ifft.*``, ``u_bin_sum.*`` or ``u_clocking.*``. The synthesized netlist is flat, so only registers and instantiated cells keep these names, and every unnamed gate of the IFFT went into the spine fence. The IFFT's registers stood in the column and their logic in the spine's east end, and the outline had sized the column for the registers alone.

The fix gives every unnamed gate the region of the majority of the cells that it shares nets with (nets of up to 16 pins), round by round from the named cells, in ``flow/floorplan_size.py``. The outline counts these gates in the column's area, and ``flow/floorplan_ttd_tile.tcl`` fences them with it. The column grew from 180 to 327 um, the spine shrank to the height that its SRAMs need, and the strip width changed with the tile's 1.5:1 outline.

.. list-table:: Tile outline and routes
   :header-rows: 1

   * - Figure
     - Named cells only
     - Gates by their nets
   * - Column cells with scan (um2)
     - 198,933
     - 359,592
   * - Spine cells with scan (um2)
     - 243,692
     - 83,033
   * - Column width (um)
     - 180.48
     - 326.88
   * - Spine height (um)
     - 279.72
     - 185.22
   * - Die (um)
     - 3253.92 x 2162.16
     - 3252.48 x 2158.38
   * - Global route overflow (tracks)
     - 147,337
     - not printed, the route finished
   * - Detailed route violations
     - not routed
     - 0
   * - Setup slack, mode w, slow, final (ns)
     - not routed
     - 0.608
   * - Hold slack, fast, final (ns)
     - not routed
     - 0.103

The channel was placed and routed again at its new width of 2882.40 um (from 3030.24) and met timing as before, with 0.736 ns of setup slack in mode w at the slow corner.

Not checked in this run: the overflow left after the second global route, which the stage did not print yet (see ``2026-12-23-port-buffers.rst``), the tile's sign-off, and flat timing across the channel boundary.
