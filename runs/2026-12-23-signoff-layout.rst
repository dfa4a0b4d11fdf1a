Sign-off of the routed levels
=============================

Both levels were taken to GDS with the flow of this day's records on the RTL of commit ``a497965``, and the sign-off command ran on each.

The first whole run of the channel was stopped after 88 minutes. It had spent them building the testbench and the netlist benches in the simulator, and had judged no timing and no layout deck yet. Its power and IR checks could not run at all, because the bench did not build::

   OPEN  power        0 of 1 items passed, 1808 s
           error run: the bench does not build: %Error-IMPURE: tb/ttd_tile_tb.sv:170:35: Unsupported: External variable referenced by non-inlined function/task: 'random32'

That run also judged a layout without port buffers, whose SRAM clock pins shared one leaf (see ``2026-12-23-port-buffers.rst``). The layout checks were therefore run on their own on the final layouts, with ``--only`` and every check except the bench, coverage, mutants, netlist simulation, power and IR, which need the bench.

The channel passed every item of these checks. The only failures are rows of ``signoff/pending`` under which nothing fails any more (structure, crossings, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, equiv and rtl). Lines from its report::

   drc | deck | ran 862 KLayout rules; markers in .../ttd_channel/drc
   lvs | opens | 0 opens
   routing | rules | 0 violations
   clocks | port_skew/w/slow_1p08V_125C/pclk | 0.082991 ns (at most 0.5), ...; 0 of 4148 port registers over

The tile's first layout check found its GDS wrong. The two mirrored channels stood at the origin with no layout, because the GDS merge had handed the channel's LEF and GDS to KLayout with relative paths, which KLayout takes from the DEF's folder, and it gave no error for the missing files::

   fail gds/cells: 4 cells differ between the GDS and the database: u_channel0 (ttd_channel) is not at (1461.36, 1899.45) in the GDS, ...

``flow/merge_gds.py`` now makes every path absolute, reads the DEF with every macro as an empty cell, fills them from the GDS files in order, so that the kit's cells inside the channel's GDS join the kit's own instead of standing as copies, and fails on any placed cell left empty. Two ports of the tile also kept no buffer (``casc_in_blk`` and ``scan_in[3]``), because the repairs after the tree took out buffers that did not pay. The clock tree stage now marks every buffer on a port net ``dont_touch``.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Channel
     - Tile
   * - Setup slack, worst mode and corner (ns)
     - 0.883
     - TILE_SETUP
   * - Hold slack, worst mode and corner (ns)
     - 0.133
     - TILE_HOLD
   * - Router violations
     - 0
     - TILE_ROUTER
   * - DRC markers
     - 0
     - TILE_DRC
   * - LVS opens and shorts
     - 0 and 0
     - TILE_LVS
   * - Port registers, largest distance from their mean in modes w and n (ns)
     - 0.083
     - TILE_PORT
   * - Clock slew at the registers, typical (ps)
     - 72.7
     - TILE_SLEW
   * - Cell area without fill (um2)
     - 546,053
     - TILE_AREA

Not checked: the bench, coverage, mutants, netlist simulation, power and IR drop at either level, and the tile's check of levels, which wait for a whole run.
