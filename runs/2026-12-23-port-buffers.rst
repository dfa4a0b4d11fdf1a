Port buffers and SRAM clock fanout
==================================

The first routed tile, on the working tree on top of commit ``a497965``, met slack at sign-off in every mode and corner (setup 0.462 ns, hold 0.096 ns), but its electrical check stayed open on two items::

   fail fanout/w/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_14__00308_/X 9 (at most 8)
   fail port_buffers: 173 ports meet logic with no buffer or pad between: casc_in_blk, casc_in_data[0], ...

The clock tree stage hangs each SRAM clock pin on the nearest leaf net with room for one more load. Leaf clusters hold at most 7 registers, but the stage did not count the pins that it had already hung, so both clock pins of the cascade delay SRAM went onto one leaf of 7 registers. The stage now counts each leaf's loads as it goes, and the two pins stand on two leaves.

No stage put a cell between the ports and their logic. The clock tree stage now buffers every switching port with ``sg13g2_buf_4`` before the tree is built, and legalizes them. The tile got 172 input and 55 output buffers. Clock ports and ports under case analysis stay without.

The port buffers changed the tile's global routes. With the channel's cuts (65% of Metal2, 50% of Metal3, 15% above), 125 tracks of overflow were left on 99 gcell edges, all in the 44 um of rows above the output SRAM and in the plain channel at the spine's east end. One more row in the spine did not help (97 tracks), nor did more rounds of the router. That band carries every net between the spine, the column and the channels' east pins, and detailed routing closed it with no violation, so the tile's cuts were lowered to 30% of Metal2, 20% of Metal3, 5% of Metal4 and none above. One track of overflow is left on one gcell edge.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Ports without a buffer at the tile
     - 173
     - 0
   * - Largest clock fanout at the tile
     - 9
     - 8
   * - Tile global route overflow (tracks)
     - 125 with port buffers and the channel's cuts
     - 1
   * - Tile detailed route violations
     - 0
     - 0
   * - Tile setup slack, mode w, slow, flow's own (ns)
     - 0.608
     - 1.375
   * - Tile hold slack, fast, flow's own (ns)
     - 0.103
     - 0.119
   * - Channel setup slack, mode w, slow, flow's own (ns)
     - 0.736
     - 0.638
   * - Channel hold slack, fast, flow's own (ns)
     - 0.135
     - 0.134

Not checked in this run: the sign-off checks other than slack and electrical, which the following records cover.
