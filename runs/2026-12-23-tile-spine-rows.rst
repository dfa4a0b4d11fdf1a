Rows above the tile's output SRAM
=================================

With the port buffers kept through the repairs (they are now ``dont_touch``), the channel changed slightly, and the tile placed on its new abstract left 46 tracks of overflow after global routing, where the layout before had left 1 with the same cuts. All of it lay on horizontal gcell edges between x = 2505 and 2894 um and y = 1123 and 1159 um, in the 44 um of rows above the output SRAM. About 400 nets leave the spine's east part for the column, the channels' east pins and the east ports, and the output SRAM covers the spine's lower 137 um there, so these nets, the SRAM's own pins and the output logic share the rows above it. Unnamed nets (repair and port buffers, 791 of the report's entries), the output buffer (105), the block framing (49) and the configuration (26) made most of the load.

The fix raises the spine's minimum rows above the SRAMs from 8 to 13, which makes the band 55 um tall. The spine then stands at 48.6% utilization, inside the 4 points that the floorplan check allows, and the channel's strip widened to 2886.72 um to keep the tile at 1.5:1.

.. list-table:: Tile global routes with the tile's cuts
   :header-rows: 1

   * - Rows above the SRAMs
     - Spine height (um)
     - Spine utilization
     - Overflow (tracks)
   * - 8
     - 185.22
     - 51.6%
     - 46
   * - 12
     - 192.78
     - 49.6%
     - 9
   * - 13
     - 196.56
     - 48.6%
     - 3

The tile then routed in detail with no violation, with 1.617 ns of setup slack in mode w at the slow corner and 0.114 ns of hold slack at the fast corner (the flow's own figures). The last 3 tracks stay open. A spine of 14 rows would fall below the check's 48%, and the structural cure is to take the load off the band: the configuration and block framing, which fan out to all four channels' east pins, could stand nearer the junction, or the output SRAM could leave rows free at the spine's east end. Both change the plan's floorplan and are left to its owner.

Not checked in this run: sign-off, which the record of the same day covers.
