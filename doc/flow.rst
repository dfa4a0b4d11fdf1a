Implementation flow
===================

Qarshi-TTD is implemented in two levels. The element channel ``ttd_channel`` is hardened once as a partition and placed four times in the tile ``ttd_tile``, which also holds the bin sum, the IFFT, the cascade path and the clock roots. Each level goes through the same stages, each an OpenROAD script under ``flow/`` that reads the database of the stage before it and writes its own. The tools that run each step and their versions are listed in ``tools/README.rst``.

.. image:: images/ttd_tile_placed.png
   :width: 600

Running the flow
----------------

From a clean checkout you rebuild every result with one command::

   make

This synthesizes both levels, places the channel, writes its abstract, places the tile, writes the timing reports of every mode, draws the pictures in ``doc/images`` and checks both floorplans. Every run uses 4 threads (``THREADS`` in ``tools/tools.mk``), so results repeat exactly. The constraints are ``constraints/LEVEL_MODE.sdc``. Synthesis and placement use mode ``w``, and the reports are written for ``w``, ``n`` and ``shift``.

A stage is redone when the content of one of its inputs changes, not its date. Every input is represented by a SHA-256 stamp under ``build/flow/stamps``, which is rewritten only when the content differs. If a stage writes the same database as before, the stages after it are not redone. Logs are kept in ``build/flow/logs``, one a stage, and the tail of a failing log is printed.

.. list-table:: Targets
   :header-rows: 1
   :widths: 25 75

   * - Target
     - Result
   * - ``make synth``
     - Netlists of both levels
   * - ``make place``
     - Placed databases of both levels
   * - ``make reports``
     - ``build/LEVEL/reports/timing_MODE.txt`` for every level and mode
   * - ``make pictures``
     - ``doc/images/ttd_channel_placed.png`` and ``doc/images/ttd_tile_placed.png``
   * - ``make check-floorplan``
     - ``scripts/check_floorplan.py`` on both placed levels
   * - ``make ci-channel``
     - The channel through global placement and scan stitching, its checks in every mode, the floorplan check and the equivalence of the stitched netlist with the RTL. The tile is synthesized too, because its area sets the strip width.

Stages and databases
--------------------

Every stage writes an ODB, a DEF and a Verilog netlist under ``build/ttd_channel/`` or ``build/ttd_tile/``.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Stage
     - Script
     - Work
   * - ``synth.v``
     - ``tools/synth.tcl``
     - Slow-corner synthesis with every register kept in its own polarity. The tile is synthesized with ``ttd_channel`` as a black box.
   * - ``floorplan_size.tcl``
     - ``flow/floorplan_size.py``
     - Outline from the measured cell area (see below)
   * - ``1_floorplan``
     - ``flow/floorplan.tcl``
     - Die, rows and tracks, then the level's own script places the macros, the SRAM capture registers and the pins
   * - ``2_scan_swap``
     - ``flow/scan_swap.tcl``
     - Every flip-flop replaced by its scan twin, with ``SCE`` on ``scan_en``
   * - ``3_power_grid``
     - ``flow/power_grid.tcl``
     - Global connections and the level's grid
   * - ``4_global_place``
     - ``flow/global_place.tcl``
     - Timing-driven global placement
   * - ``5_scan_stitch``
     - ``flow/scan_stitch.tcl``
     - Four chains stitched by location, and ``scan_en`` buffered as a tree
   * - ``6_place``
     - ``flow/detail_place.tcl``
     - Design repair, setup repair and legal placement
   * - ``abstract``
     - ``flow/abstract.tcl``
     - The channel's LEF abstract and slow timing view, which the tile reads from ``build/ttd_tile/abstracts``

The scan swap comes before the power grid, because the swap deletes and recreates instances. The swap happens after the floorplan, so the floorplan reserves the width of the scan flip-flop for every capture register that it fixes.

Outline from the measured cells
-------------------------------

Utilization counts standard cells and SRAMs over the core, with every flip-flop counted as the scan flip-flop that replaces it. Each level and each region of the tile that holds cells starts at 52%. The SRAM is 702.83 x 136.97 um (96,266 um\ :sup:`2`).

The strip width is chosen so that the tile comes out at 1.5:1. The channel's height follows from its area at that width, the spine is as wide as a strip and as tall as its area needs, and the column takes the full height between the margins. The die is made of a 20.16 um margin, four strips, two plain channels of 20.16 um between the upper and the lower pair, the spine, a 20.16 um channel west of the column, and the column. The margin and channels are 20 um rounded up to a multiple of both track pitches (0.42 and 0.48 um), so that a strip's pins stay on the tile's tracks.

.. list-table:: Sizes from the first full synthesis
   :header-rows: 1
   :widths: 30 25 25 20

   * - Region
     - Contents (um\ :sup:`2`)
     - Size (um)
     - Utilization
   * - Channel strip
     - 525,245 cells, 192,533 SRAM
     - 3083.52 x 457.38
     - 51.9%
   * - Spine
     - 268,872 cells, 192,533 SRAM
     - 3083.52 x 291.06
     - 51.4%
   * - East column
     - 201,119 cells
     - 179.04 x 2163.42
     - 51.9%
   * - Tile die
     -
     - 3305.76 x 2203.74
     -

The plan's first sizes (2650 x 397 um strips, a 2895 x 1917 um die) assumed 17,000 cells a channel and 15,000 in the tile. The first synthesis gave 30,530 cells (4,314 registers) in the channel and 24,471 cells (4,257 registers) in the tile, so the strip grew wider and taller and the die with it.

Channel floorplan
-----------------

The overlap SRAM is written on ``sclk`` and the coefficient SRAM on ``pclk``, and ``flow/floorplan_ttd_channel.tcl`` tells them apart by the clock that reaches each write port. Both stand against the south edge in orientation MX, so that their pin edge faces the logic. The overlap SRAM is at the west end and the coefficient SRAM is centred in the east half. Rows are cut 4 um round each SRAM.

Every flip-flop whose ``D`` pin is driven by a ``B_DOUT`` pin is fixed in the first row past the halo, at the x of its pin, with nothing in between. The pins are 17.68 um apart and the scan flip-flop is 16.8 um wide, so one row takes all 32.

.. list-table:: Channel pins
   :header-rows: 1
   :widths: 50 50

   * - Ports
     - Edge
   * - ``elem_i``, ``elem_q``, ``elem_valid``, ``blk_start``
     - West
   * - ``bin_*``
     - East, within 60 um of the north end
   * - All others
     - East, south of the bins

Signals route on Metal2 to Metal5. Metal1 carries the rails and the cell pins.

Tile floorplan
--------------

``flow/floorplan_ttd_tile.tcl`` places the four strips from the channel's placed abstract. ``u_channel0`` and ``u_channel1`` lie above the spine in orientation MX, and ``u_channel2`` and ``u_channel3`` below it in R0, so that the bin pins of every strip face the spine. The cascade delay SRAM, written on ``sclk``, is placed at the west end of the spine, and the output SRAM, written on the processing clock, at its east end. Both lie along the spine's south edge with their pins facing north, and their capture registers are placed as in the channel.

The east column and the spine are fences. The column holds ``u_bin_sum``, ``u_ifft`` and ``u_clocking``, and the spine holds every other cell of the tile. Cells that placement adds join the fence in which they stand. The west pins are ``elem*`` and ``casc_in_*``, the east pins ``casc_out_*``, and the clock, mode, reset and test pins lie on the north edge above the column. Signals route on Metal2 to TopMetal1.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Layer
     - Channel
     - Tile
   * - Metal1
     - Rails
     - Rails
   * - Metal5
     - Straps over each SRAM, 2 um every 12 um, crossing its Metal4 supply pins
     - As in the channel
   * - TopMetal1
     - Straps and supply pins, 2.2 um every 75.6 um
     - Straps, 2.2 um every 75.6 um
   * - TopMetal2
     -
     - Straps and supply pins, 2.2 um every 75.6 um, joined to each strip's TopMetal1 pins

Scan chains
-----------

Each level has four chains, and each chain holds the flip-flops of one clock root. In the channel, chain 0 holds the ``sclk`` flip-flops and chains 1 to 3 the ``pclk`` flip-flops. In the tile, chain 0 holds the ``sclk`` root and chains 1 to 3 the processing root. The flip-flops of one root are ordered in a serpentine of bands four rows high and cut into contiguous pieces, one a chain. The ten flip-flops of the clock mux, which ``pclk_w`` and ``pclk_n`` clock ahead of the test muxes, are not swapped and stay out of every chain. A chain never ends on the first stage of a synchronizer. ``scan_en`` is buffered as a tree of ``sg13g2_buf_4`` within the library's fanout limit of 8. The chains are listed in ``build/LEVEL/scan_chains.txt``.

.. list-table:: Chain lengths
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - Chain 0
     - Chain 1
     - Chain 2
     - Chain 3
   * - ``ttd_channel``
     - 74
     - 1413
     - 1413
     - 1414
   * - ``ttd_tile``
     - 963
     - 1095
     - 1095
     - 1096

Checks
------

``make ci-channel`` fails if the constraints of any mode leave an endpoint unconstrained or a register unclocked, if a constraint matches nothing, if a macro lies outside the core, off the manufacturing grid, in another orientation or on another macro, or if a supply pin is open or the grid is broken. The grid is checked on a copy that is legalized in memory. The floorplan check and the equivalence of the stitched netlist with the RTL follow, with ``scan_en`` held at 0 and the scan outputs removed from both sides.

``scripts/check_floorplan.py LEVEL DEF`` reads a placed DEF and the settings in ``flow/LEVEL.tcl``. It fails unless the synthesized cells and macros fill each level and region to 52% within 4 points, no cell stands in a macro's keep-out, every pin lies on its planned edge, every macro has its planned orientation, the plain channels between strips are at most 40 um, the four chains run from ``scan_in`` to ``scan_out`` through every scan flip-flop, and the routing and supply layers are those of the plan. ``tests/cases/floorplan_bad_channel.def`` is a channel with a wrong SRAM orientation, misplaced pins and no chains, on which the check fails.

Results at placement
--------------------

Slack is taken at the slow corner, with parasitics estimated from placement and ideal clocks. The tile's figures rest on the channel's abstract and are estimates.

.. list-table:: Worst setup slack (ns)
   :header-rows: 1
   :widths: 22 13 13 13 13 26

   * - Level and mode
     - ``pclk`` or ``pclk_w``
     - ``pclk_n``
     - ``sclk``
     - ``tck``
     - Worst path
   * - ``ttd_channel`` w
     - 0.806
     -
     - 5.003
     -
     - FFT twiddle16 multiply
   * - ``ttd_channel`` n
     - 4.556
     -
     - 10.628
     -
     - FFT twiddle16 multiply
   * - ``ttd_channel`` shift
     -
     -
     -
     - 26.104
     - ``scan_out[3]``
   * - ``ttd_tile`` w
     - -0.752
     - 4.367
     - 4.228
     -
     - IFFT twiddle16 multiply
   * - ``ttd_tile`` n
     - 4.505
     - 1.738
     - 4.229
     -
     - Reset synchronizer into the crossing reset
   * - ``ttd_tile`` shift
     - 4.505
     - 4.367
     -
     - 6.329
     -

The bin sum, from the channels' ``bin_*`` pins into ``u_bin_sum``, has 1.58 ns to spare in mode w. In the tile, the 67 ends that miss in mode w all lie in the IFFT's twiddle multiplies (64 in the twiddle16 and 3 in the twiddle64 multiply), whose one-cycle products the synthesis estimate already misses by 1.35 ns.

Not done yet
------------

The flow ends at detailed placement. Clock tree synthesis, routing, the fast corner and the final timing views are not part of it. The channel's abstract is written from the placed database with ideal clocks, so the tile's timing across the strip boundary is an estimate. The IR drop of the grid has not been analyzed.
