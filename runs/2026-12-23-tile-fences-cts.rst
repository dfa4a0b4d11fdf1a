Tile clock tree inside the fences
=================================

The first clock tree of the tile was built on the placed database of the working tree on top of commit ``a497965``, with the spine and east column fences still in the database. The processing tree reached its registers between 1.3 and 6.7 ns, with slews of up to 3.4 ns at the register clock pins, and the sample tree between 1.1 and 7.4 ns. Before repair the tile missed setup by 2.86 ns and hold by 3.52 ns in mode w at the slow corner.

The tree builder legalizes its buffers itself, and a buffer joins no fence group, so every buffer that it placed inside the spine or the column was moved out of the fence into the margins and the plain channels. The leaf nets then ran from there to their registers, up to a few hundred microns, which gave the slews.

The fix drops both fences at the start of the clock tree stage. Their cells are placed by then and keep their places, and the tree's buffers stand next to their registers. The same tree then reached the tile's processing registers between 1.4 and 2.8 ns (the lower end is the channels' clock pins, served early for the channel's own tree), with slews under 0.12 ns.

.. list-table:: Tile after the clock tree, mode w
   :header-rows: 1

   * - Figure
     - Fences kept
     - Fences dropped
   * - Largest slew at a register clock pin (ns)
     - 3.41
     - 0.09
   * - Setup slack before repair, slow (ns)
     - -2.857
     - -0.959
   * - Hold slack before repair, slow (ns)
     - -3.520
     - -0.750
   * - Setup slack after repair, slow (ns)
     -
     - 0.615
   * - Hold slack after repair, fast (ns)
     -
     - 0.101

Not checked in this run: global routing. It failed on the tile for a reason of its own, recorded in ``2026-12-23-tile-column-gates.rst``.
