Implementation flow
===================

Qarshi-TTD is implemented in two levels. The element channel ``ttd_channel`` is hardened once as a partition and placed four times in the tile ``ttd_tile``, which also holds the bin sum, the IFFT, the cascade path and the clock roots. Each level goes through the same stages, each an OpenROAD script under ``flow/`` that reads the database of the stage before it and writes its own. The tools that run each step and their versions are listed in ``tools/README.rst``.

.. image:: images/ttd_tile_routed.png
   :width: 600

Running the flow
----------------

From a clean checkout you rebuild every result with one command::

   make

This synthesizes both levels, places them, writes the timing reports of every mode at placement, draws the pictures of the placed levels in ``doc/images`` and checks both floorplans. The tile is placed from the routed channel's abstract, so ``make`` also takes the channel to its final layout. ``make gds`` and ``make handoff`` carry both levels through the clock trees and routing to the GDS and the views. Every run uses 4 threads (``THREADS`` in ``tools/tools.mk``), so results repeat exactly. The constraints are ``constraints/LEVEL_MODE.sdc``. Synthesis and placement use mode ``w``. From the clock tree on, every stage times the modes ``w``, ``n`` and ``shift`` at the slow and fast corners together, one scene for each pair.

A stage is redone when the content of one of its inputs changes, not its date. Every input is represented by a SHA-256 stamp under ``build/flow/stamps``, which is rewritten only when the content differs. A stamp is named and written by the file's path in the checkout, and a file of the build folder by ``build/`` and its path there, so you can give ``BUILD`` or a path as a relative or absolute path, by the real path of a linked build folder or with a trailing slash, without redoing a stage. If a stage writes the same database as before, the stages after it are not redone. Logs are kept in ``build/flow/logs``, one a stage, and the tail of a failing log is printed.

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
   * - ``make size-table``
     - ``doc/size_by_unit.rst``, the cells of both synthesized levels by unit, from ``scripts/size_by_unit.py``
   * - ``make area-table``
     - ``doc/area_by_class.rst``, the area of both levels by unit and cell class, the cells that the layout adds and the starting utilization of each region, from ``scripts/area_by_class.py``
   * - ``make layer-rc``
     - ``flow/layer_rc_LEVEL.tcl``, the layer and via values that the stages estimate with, fitted to a routed build and its slow-corner sign-off extraction by ``scripts/layer_rc_fit.py``
   * - ``make clock-tree``, ``make route``, ``make final``
     - Databases of both levels after the clock tree, after detailed routing, and with fill, with the final timing and clock reports
   * - ``make gds``
     - ``build/LEVEL/final.gds`` for both levels
   * - ``make routed-pictures``
     - ``doc/images/ttd_channel_routed.png`` and ``doc/images/ttd_tile_routed.png``
   * - ``make handoff``
     - GDS, LEF, Liberty for modes ``w`` and ``n`` at three corners, netlist, SPEF at three extraction corners and the SDC of each mode at each grade, for each level, under ``build/handoff/LEVEL``
   * - ``make signoff``
     - The sign-off command on the channel and then on the tile, at the specification's grade and then at the 150 MHz grade, into ``build/signoff/NAME`` and ``build/signoff/NAME_150``, and the project's own checks after each grade
   * - ``make signoff-timing``
     - Sign-off's slack and electrical checks alone on both levels, into ``build/signoff/LEVEL.timing``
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
     - Spare groups, design repair, setup repair and legal placement
   * - ``7_clock_tree``
     - ``flow/clock_tree.tcl``
     - Clock trees, SRAM clock pins hung on them, timing repair at both corners
   * - ``8_global_route``
     - ``flow/global_route.tcl``
     - Diodes at the channel edges (tile only), global routes, repair on them, antenna repair
   * - ``9_route``
     - ``flow/detail_route.tcl``
     - Detailed routes and timing repair on the extracted wires
   * - ``final``
     - ``flow/final.tcl``
     - Fill cells, final database, SPEF, the SDC of each mode and the timing report
   * - ``final.gds``
     - ``flow/merge_gds.py``
     - The final DEF merged with the layouts of the cells, the SRAM and, at the tile, the channel
   * - ``views``
     - ``flow/abstract.tcl``, ``flow/views.tcl``
     - LEF abstract and Liberty views of the routed level. The tile reads the channel's from ``build/ttd_tile/abstracts``.

The scan swap comes before the power grid, because the swap deletes and recreates instances. The swap happens after the floorplan, so the floorplan reserves the width of the scan flip-flop for every capture register that it fixes.

Outline from the measured cells
-------------------------------

Utilization counts standard cells and SRAMs over the core, with every flip-flop counted as the scan flip-flop that replaces it. Each level and each region of the tile that holds cells starts at 52%. The SRAM is 702.83 x 136.97 um (96,266 um\ :sup:`2`).

The channel's core takes whole rows. Of the row counts, the one is taken whose strip, as narrow as 52% allows at that height, gives the tile the aspect ratio nearest 1.5:1 (from release 4.0; earlier releases chose the width for 1.5:1 and rounded the height up to a row). The spine is as wide as a strip and as tall as its area needs, and the column takes the full height between the margins. From south to north the die is made of a 20.16 um margin, two strips with a plain channel between them, the spine, two more strips with a plain channel between them, and another 20.16 um margin. From west to east it is made of a 20.16 um margin, the strips and the spine, a plain channel, the column, and a core margin of 2.88 um. The margin is 20 um rounded up to a multiple of both track pitches (0.48 um across and 0.42 um up), so that a strip's pins stay on the tile's tracks. The plain channels (``partition_gap``) were 20.16 um up to release 4.1 and are 16.38 um from release 4.2, 39 pitches of 0.42 um, so the strips' pins stay on the tracks there too.

.. list-table:: Sizes from the synthesis of the frozen RTL, which fixed the outline
   :header-rows: 1
   :widths: 30 25 25 20

   * - Region
     - Contents (um\ :sup:`2`)
     - Size (um)
     - Utilization
   * - Channel strip
     - 502,915 cells, 192,533 SRAM
     - 2886.72 x 472.50
     - 51.9%
   * - Spine
     - 83,033 cells, 192,533 SRAM
     - 2886.72 x 196.56
     - 48.6%
   * - East column
     - 359,592 cells
     - 324.96 x 2129.40
     - 52.0%
   * - Tile die
     -
     - 3254.88 x 2169.72
     -

The plan's first sizes (2650 x 397 um strips, a 2895 x 1917 um die) assumed 17,000 cells a channel and 15,000 in the tile. Synthesis of the frozen RTL gave 28,234 instances (4,286 registers) in the channel and 21,798 instances (4,231 registers) in the tile, so the strip is wider and taller. These counts take in the macros, the channel's two SRAMs and the tile's two SRAMs and four channels; without them they are the 28,232 and 21,792 standard cells that the sign-off command reports. Most of the tile's logic is the IFFT, so the column is 325 um wide. The spine is as tall as its SRAMs, their halo and 13 rows need (``spine_min_rows``), because every net between the spine and the column passes through the rows above the output SRAM. That leaves the spine at 48.6%, inside the 4 points that the floorplan check allows. The outline has been frozen since release 1.0.1 (``frozen_die``). Release 3.0, synthesized at the 150 MHz grade into 29,571 cells a channel and 22,397 in the tile, starts the channel at 52.95%, the spine at 48.62% and the column at 53.19% on it (``runs/2026-12-24-grade-150-flow.rst``). Release 4.0 derives the outline again from its own cells and freezes it no longer: the channel's 503,461 um\ :sup:`2` of cells with scan give a strip of 2884.80 x 472.50 um at 51.99%, the column's 351,358 um\ :sup:`2` a column of 317.76 x 2129.40 um at 51.93%, and the spine stays 196.56 um tall at 48.64%, so the die is 3245.76 x 2169.72 um (specification, section Release 4.0). In release 4.2 the configuration FIFO's 16 entries take the spine past the floor of its SRAMs, to 204.12 um, two rows more, and the plain channels narrow to 16.38 um, so the die is 3242.88 x 2169.72 um (7,036,226 um\ :sup:`2`) and the column's box 318.66 x 2129.40 um. The strip is release 4.0's. A first split that counted only named cells put the IFFT's gates in the spine, about 1,900 nets then crossed from the spine's east end into the column, and the tile could not be routed (see ``runs/2026-12-23-tile-column-gates.rst``).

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

``flow/floorplan_ttd_tile.tcl`` places the four strips from the channel's placed abstract. ``u_channel0`` and ``u_channel1`` lie above the spine in orientation MX, and ``u_channel2`` and ``u_channel3`` below it in R0, so that the bin pins of every strip face the spine. The cascade delay SRAM, written on ``sclk``, is placed at the west end of the spine, and the output SRAM, written on the processing clock, at its east end, 14.4 um (``output_sram_passage``) clear of the end. Both lie along the spine's south edge with their pins facing north, and their capture registers are placed as in the channel.

The east column and the spine are fences. The column holds ``u_bin_sum``, ``u_ifft`` and ``u_clocking``, and the spine holds every other cell of the tile. The synthesized netlist is flat, so only the registers and instantiated cells keep their module's name. ``flow/floorplan_size.py`` therefore gives each unnamed gate to the column or the spine by the majority of the cells that it shares nets with (nets of up to 16 pins), round by round from the named cells, and lists the column's gates in ``floorplan_size.tcl``. The region areas below count the gates so assigned. Cells that placement adds join the fence in which they stand. The west pins are ``elem*`` and ``casc_in_*``, the east pins ``casc_out_*``, and the clock, mode, reset and test pins lie on the north edge above the column. Signals route on Metal2 to TopMetal1.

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

Each level has four chains, and each chain holds the flip-flops of one clock root. In the channel, chain 0 holds the ``sclk`` flip-flops and chains 1 to 3 the ``pclk`` flip-flops. In the tile, chain 0 holds the ``sclk`` root and chains 1 to 3 the processing root. The flip-flops of one root are ordered in a serpentine of bands four rows high and cut into contiguous pieces, one a chain. The 18 flip-flops of the clock mux and the four of ``root_stop`` and ``process_clear`` in the clocking block, which ``pclk_w`` and ``pclk_n`` clock ahead of the test muxes, are not swapped and stay out of every chain. A chain never ends on the first stage of a synchronizer. ``scan_en`` is buffered as a tree of ``sg13g2_buf_4`` within the library's fanout limit of 8. The chains are listed in ``build/LEVEL/scan_chains.txt``, which gives the lengths of the build. Those of release 3.0 were not recorded.

.. list-table:: Chain lengths at the first placement (``runs/2026-12-23-first-placement.rst``)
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

Spare cells
-----------

``flow/spare_cells.tcl`` adds the spare groups at the start of ``6_place``, after the chains are stitched, so that they join no chain. The regions and grids are set by ``spare_regions`` in each level's settings, and each group is placed at the centre of its grid cell and then legalized with the rest. A grid point over an SRAM moves to the row beside the SRAM's halo. The gates and tie cells are set ``dont_touch``. The spare register is left free, because the tree builder stops on a ``dont_touch`` register. Its clock is tied low, so it is no sink of any tree. The integration notes list the cells of a group and give their spread, and ``make handoff`` writes the map of each level.

Releases 1.1 to 4.0
-------------------

Release 1.1 was made as a metal-only change of the routed release 1.0.1 tile: a scripted stage rewired five spare cells near the packet parser and routed the 18 touched nets again. Its patches, scripts and sign-off configurations are in its own commit (``e1f32e5``), and its function is part of the sources from release 2.0 on.

Release 2.0 is a full layout of both levels on the outlines of release 1.0.1. ``flow/floorplan_size.py`` still reports what the cells would need, but takes the die from ``frozen_die`` (and the tile's spine from ``frozen_spine_height``) in the level's settings. The tile's slew repair leaves out the buffers named in ``repair_dont_use`` (``sg13g2_buf_1``), and the final report times each corner with that corner's scaled parasitics, as the sign-off does (``runs/2026-12-24-release-2.0.rst``).

Release 3.0 builds and repairs both levels at the 150 MHz grade, whose periods the Makefile exports (``FLOW_GRADE``), and signs the same layouts off at both grades. Every stage estimates wires at the slow corner's capacitance, 1.12 times the platform's values (``set_corner_rc``), as the sign-off's slow extraction reads them. The tile's output SRAM stands ``output_sram_passage`` (14.4 um) clear of the spine's east end, and the tile keeps back 0.15 of Metal3, which took the tile's global-route overflow to zero (``runs/2026-12-24-grade-150-flow.rst``). ``flow/grade_sdc.tcl`` writes each mode's constraints from the routed database at each grade for the hand-off, and ``flow/path_classes.tcl`` with ``scripts/path_classes.py`` lists the near-failing paths of any stage by class.

Release 4.0 derives both outlines again from its cells at 52% (section Outline from the measured cells). Every stage estimates wires with layer and via values fitted to the level's own routed wires and their slow-corner extraction (``flow/layer_rc_ttd_channel.tcl`` and ``flow/layer_rc_ttd_tile.tcl``, written by ``make layer-rc`` with ``scripts/layer_rc_fit.py``), scaled to the other corners by the corner factors, in place of the platform's values, which read Metal5 at 0.6 times and each via at a tenth of the extraction (``runs/2026-12-24-estimate-fit.rst``). TopMetal1, too rare in the tile to fit, keeps the platform's value.

Release 4.1 change
------------------

Release 4.1 added the row header (specification, section Release 4.1) as a functional change of the routed tile of release 4.0.1, made before the masks are cut. The RTL change was a patch in ``eco/release_4.1``, which the build applied to a copy of the sources and synthesized as the reference of the equivalence check, and a scripted stage found the edits in the routed release 4.0.1 netlist (``flow/eco_row_header.py``), made them and routed the changed nets (``flow/eco_route.tcl``). From release 4.2 the row header is part of the RTL, and ``make`` lays the tile out anew. The scripts of the change (``flow/eco.mk``, ``flow/eco_row_header.py``, ``flow/eco_route.tcl``, ``eco/release_4.1/`` and ``signoff/ttd_tile_row*.toml``) stay in the tree, outside the build and CI, and run at commit ``42e7edf``, which builds release 4.0.1 and makes the change from its database. The rest of this section describes the change as it was made there.

The script finds the gates to change by their function, not their names. It traces the four hop bits from their port registers through the buffers to the one gate that reads all four and decodes hop 0 (``_24161_``, a ``nor4``), and evaluates the Liberty functions of the gates behind the type bits to find three nets that give types 1 and 2 as (A1 and A2) or B1. Two ``sg13g2_a21o_1`` gates then make the change: ``u_packet_parser.eco_row_kind`` forms types 1 and 2, and ``u_packet_parser.eco_hop_or_row`` takes hop 0 or bit 15 with that kind, and drives every reader of the old hop 0 net. Each gate goes on a run of fill cells of exactly its width, the nearest to the cells that it joins on which no wire of another net crosses Metal1 or Metal2, so the fill cells that it replaces leave no gap to fill again.

The stage makes the edits inside an incremental global route, destroys the wires of the nets that gained or lost a pin, and routes them with every other net's wires held in place. Left free, the router had also moved the wires of a clock leaf and two data nets beside the new pins. With held wires it found no access to pins that lay under other wires, which is why the script passes over fill runs under wires. No cell moves, no other net changes, the spare cells stay free, and no register is added, so the scan chains and the clock tree are those of release 4.0.1. The channel is release 4.0.1's, byte for byte.

.. list-table:: The change (``runs/2026-12-25-release-4.1.rst``)
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added
     - 2 (``sg13g2_a21o_1``), 0 removed, resized or moved
   * - Nets routed again
     - 7: the five nets that gained or lost a pin and the two new nets
   * - Router violations, antennas, wiring faults
     - 0, 0, 0
   * - Distance of the gates from the cells that they join
     - 38.5 and 44.5 um, after 4 nearer fill runs under other wires
   * - Worst slack into the parser's registers, mode W, slow corner, 150 MHz grade
     - setup +4.939 ns before and +4.424 ns after, hold +0.652 ns before and after

.. image:: images/ttd_tile_row_change.png
   :width: 500
   :alt: The two added gates in red and the wires of the seven nets routed again

The change, drawn from the changed tile's DEF by ``flow/draw_eco.py``: the two added gates (red), the other cells (blue) and fill cells (grey), and the wires of the seven nets routed again on Metal2 (red), Metal3 (green) and Metal4 (orange).

Checks
------

``make ci-channel`` fails if the constraints of any mode leave an endpoint unconstrained or a register unclocked, if a constraint matches nothing, if a macro lies outside the core, off the manufacturing grid, in another orientation or on another macro, or if a supply pin is open or the grid is broken. The grid is checked on a copy that is legalized in memory. The floorplan check and the equivalence of the stitched netlist with the RTL follow, with ``scan_en`` held at 0 and the scan outputs removed from both sides.

``scripts/check_floorplan.py LEVEL DEF`` reads a placed DEF and the settings in ``flow/LEVEL.tcl``. It fails unless the synthesized cells and macros fill each level and region to 52% within 4 points, no cell stands in a macro's keep-out, every pin lies on its planned edge, every macro has its planned orientation, the plain channels between strips are at most 40 um, the four chains run from ``scan_in`` to ``scan_out`` through every scan flip-flop, and the routing and supply layers are those of the plan. ``tests/cases/floorplan_bad_channel.def`` is a channel with a wrong SRAM orientation, misplaced pins and no chains, on which the check fails.

Results at placement
--------------------

Slack is taken at the slow corner, with parasitics estimated from placement and ideal clocks. The tile's figures rest on the channel's abstract and are estimates. The table is that of the first routed flow (commit ``a00ef58``), before release 1.0 and at the specification's grade. Placement slack was not recorded for release 3.0.

.. list-table:: Worst setup slack at placement (ns)
   :header-rows: 1
   :widths: 22 13 13 13 13 26

   * - Level and mode
     - ``pclk`` or ``pclk_w``
     - ``pclk_n``
     - ``sclk``
     - ``tck``
     - Worst path
   * - ``ttd_channel`` w
     - 0.958
     -
     - 4.638
     -
     - Rotator gain sum
   * - ``ttd_channel`` n
     - 4.708
     -
     - 10.263
     -
     - Rotator gain sum
   * - ``ttd_channel`` shift
     -
     -
     -
     - 26.851
     - ``scan_out[0]``
   * - ``ttd_tile`` w
     - 1.340
     - 4.440
     - -2.371
     -
     - Cascade delay SRAM data input
   * - ``ttd_tile`` n
     - 4.530
     - 4.097
     - 3.254
     -
     - Cascade delay SRAM data input
   * - ``ttd_tile`` shift
     - 4.530
     - 4.440
     -
     - 6.206
     - Clock mux request into the ``pclk_n`` synchronizer

The miss into the cascade delay SRAM comes from the hold buffers on its data inputs, which the SRAM's hold time of about 1 ns at the slow corner calls for while the clocks are ideal. Once the tree stands, the SRAM clock is hung on its own leaf and the path meets timing.

Clock trees
-----------

``flow/clock_tree.tcl`` builds one tree for each clock root. In the channel the roots are the ``pclk`` and ``sclk`` ports on the east edge. In the tile, the processing tree starts after the test mux ``u_clocking.u_pclk_test_mux``, which follows the glitch-free mux ``u_clocking.u_pclk_mux``, so one tree serves both functional modes. The sample tree starts after ``u_clocking.u_sclk_test_mux``. In mode shift both test muxes pass ``tck``, so ``tck`` runs on both trees. Before the trees are built, the stage moves the cells of the clock mux and both test muxes to where the spine meets the east column, because the channels' clock pins and the spine's registers both lie west of that point.

The stage first puts an ``sg13g2_buf_4`` on every switching port, because sign-off wants a cell between each port and its logic. Clock ports and ports under case analysis get none. The tile's fences are dropped at this stage too. The tree builder legalizes its buffers outside every fence, and with the fences in place it put the tile's leaf buffers in the margins, with clock slews of 3.4 ns (see ``runs/2026-12-23-tile-fences-cts.rst``). The cells that the fences held are placed by then and stay where they are.

The SRAM clock pins are taken off their nets before the tree is built and hung afterwards on the nearest leaf net of their root that still has room. Leaf clusters hold at most 7 registers, so every leaf net can take one more pin within IHP's fanout limit of 8, and a leaf that has taken one takes no other. The builder's skew bound is 0.2 ns at each level (``clock_max_skew`` in ``flow/LEVEL.tcl``).

After the tree, the stage sets ``::clock_tree_built``, reads the constraints of every mode again, so that the port delays count from the mean clock arrival at the port registers, and repairs setup with a margin of 0.05 ns and hold with a margin of 0.1 ns at both corners. Every later stage reads the constraints with propagated clocks.

Routing
-------

Signals route on Metal2 to Metal5 in the channel and on Metal2 to TopMetal1 in the tile. In the channel, global routing keeps back 65% of Metal2, 50% of Metal3 and 15% of the layers above, to keep the detailed router out of the crowded lower layers. The tile keeps back 30% of Metal2, 15% of Metal3, 5% of Metal4 and nothing above. All its traffic between the spine, the column and the channels' east pins passes through the rows above the output SRAM. With the SRAM flush against the spine's east end, those rows left global-route overflow in every release up to 2.0 (see ``runs/2026-12-23-port-buffers.rst`` and ``runs/2026-12-23-tile-spine-rows.rst``). With the SRAM 14.4 um clear of the end and 15% of Metal3 kept back, release 3.0 has none (``runs/2026-12-24-grade-150-flow.rst``).

At the tile, ``flow/block_antennas.tcl`` first places an ``sg13g2_antennanp`` beside every input pin of each channel and beside every gate that a channel output drives, because the antenna check at the tile sees only what the channel's abstract states. Timing is then repaired on the global routes, and antenna violations get diodes with a ratio margin of 30%. ``flow/detail_route.tcl`` routes in detail and repairs timing again on the extracted wires. The database is written before the last extraction, because an extraction drops the router's patches.

Fill, GDS and views
-------------------

``flow/final.tcl`` fills the rows with ``sg13g2_fill_*`` cells alone. Decap cells are left out, because they break Metal1 spacing (M1.b) beside routed pins. The stage writes ``final.odb``, ``final.def``, ``final.v``, the SPEF from the kit's extraction rules (``IHP_rcx_patterns.rules``, the set that sign-off uses) and the SDC of each mode as timed on the tree.

``flow/merge_gds.py`` reads ``final.def`` with the kit's layer map, with every macro as an empty cell, and fills the cells from the kit's cell GDS, the SRAM GDS and, at the tile, the channel's ``final.gds``, in that order. A cell that an earlier file gave is kept, so the kit's cells inside the channel's GDS join the kit's own. The merge fails if any placed cell is left without a layout, and it writes the GDS without dates, so that a rebuild of an unchanged layout gives the same file. Sign-off trusts the channel inside the tile only on the very GDS file that the channel's own run passed.

``flow/corner_spef.py`` turns the nominal SPEF into one for each extraction corner. The kit's reference rules are nominal, and its other rule sets spread capacitance by about 12% either way, so the slow corner's SPEF has 1.12 times the nominal capacitance and the fast corner's 0.88 times, as in the sign-off timing. Resistance is left nominal.

``flow/abstract.tcl`` writes the LEF abstract of a routed level, and ``flow/views.tcl`` writes one Liberty view in a session of its own, with one mode, one corner and that corner's SPEF loaded. The views are written from the constraints without the ``set_driving_cell`` lines (``TTD_VIEW_SDC``), because a view otherwise counts the clock port's driver into every arc. A session with several corners loaded would give the fast view the slow corner's clock-to-output delay and hide hold misses at the tile. The tile reads the channel's abstract and its mode W views at the slow, typical and fast corners from ``build/ttd_tile/abstracts``. Against views written from the nominal SPEF, the channel's slow view gives its outputs 72 ps later and its fast view 34 ps earlier.

``make handoff`` copies the GDS, the abstract, the routed netlist, the three SPEF files and the six views of each level into ``build/handoff/LEVEL``, and ``flow/handoff_sdc.py`` writes the SDC of each mode from the one that the final stage wrote on the built tree. That SDC names the slow library in every ``set_driving_cell`` line, which a session at another corner cannot find, so the hand-off copy names the cell alone. The hand-off SDC sources nothing and reads no variable, and the reference pins of its port delays are those that the constraints found on the routed tree, with the slow corner's library and SPEF read first. ``make check-handoff`` reads the views back in a fresh timing session for each mode and corner (:doc:`checks`).

Results after routing
---------------------

The flow's own figures on the final layout were last tabled for release 1.0.1, below, when the final report still read the nominal parasitics of the kit's extraction rules. From release 2.0 the final report times each corner with that corner's scaled parasitics, as the sign-off does, and in release 3.0 it comes within 0.115 ns of the sign-off on the worst paths of the tile (``runs/2026-12-24-grade-150-flow.rst``). For release 3.0 rely on the sign-off's figures and those of the project's own checks (section Sign-off). The tile is timed with the channel's Liberty views, so its figures leave out the paths inside the channels.

.. list-table:: Worst slack on the final layouts of release 1.0.1, the flow's own figures at nominal parasitics (ns)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level and mode
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - ``ttd_channel`` w
     - 0.842
     - 3.089
     - 0.346
     - 0.131
   * - ``ttd_channel`` n
     - 4.592
     - 6.839
     - 0.346
     - 0.131
   * - ``ttd_channel`` shift
     - 27.126
     - 28.238
     - 0.346
     - 0.131
   * - ``ttd_tile`` w
     - 1.009
     - 4.320
     - 0.231
     - 0.101
   * - ``ttd_tile`` n
     - 3.418
     - 4.538
     - 0.231
     - 0.101
   * - ``ttd_tile`` shift
     - 3.418
     - 4.741
     - 0.231
     - 0.101

Total negative slack was 0 in every scene. In release 3.0, global routing of both levels ends without overflow, at the tile also after the repair and the antenna diodes, and the sign-off finds no DRC marker at either level (``runs/2026-12-24-grade-150-flow.rst``, ``runs/runs.csv``).

``flow/clock_report.tcl`` measures the clock arrival at every register clock pin, midway between its early and late edge, one corner a session (``build/LEVEL/reports/clocks_CORNER.txt``). The registers on port paths include every register behind the channel's reset ports, since these carry input delays in the channel's constraints.

.. list-table:: Clock arrivals at the registers, release 1.0.1 layouts (ns)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Channel, slow
     - Channel, fast
     - Tile, slow
     - Tile, fast
   * - Processing registers on port paths, largest distance from their mean
     - 0.067
     - 0.031
     - 0.145
     - 0.045
   * - Sample registers on port paths, largest distance from their mean
     - 0.003
     - 0.002
     - 0.070
     - 0.020
   * - ``tck`` registers on port paths in mode shift, largest distance from their mean
     - 0.507
     - 0.190
     - 0.350
     - 0.125
   * - Processing registers on port paths, arrival from the port
     - 1.35 to 1.46
     - 0.58 to 0.64
     - 2.44 to 2.68
     - 1.05 to 1.14
   * - Sample registers on port paths, arrival from the port
     - 0.88 to 0.89
     - 0.42
     - 2.25 to 2.38
     - 0.99 to 1.01

These figures were not recorded for release 3.0. Its sign-off clocks check puts the port registers within 0.079 ns of their mean arrival in the channel and 0.056 ns in the tile (README, section Targets and results).

The project's own checks (``make check-clocks check-flat-timing``) time the whole tile flat, with both netlists and each corner's SPEF of both levels, one corner a session. On the release 3.0 layouts they give the figures below, the same at both grades, and no failing endpoint in any mode at either corner. The worst flat setup slack is +1.218 ns at the specification's grade and +0.385 ns at the 150 MHz grade, and the worst hold slack is +0.116 ns (``runs/2026-12-24-release-3.0.rst``).

.. list-table:: Flat clock figures of the tile, slow corner, release 3.0 (ns)
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - Mode
     - Clock
     - Skew
     - Limit
     - Insertion delay
     - Limit
   * - w
     - ``pclk_w``
     - 0.322
     - 0.6
     - 3.626
     - 5.1
   * - n
     - ``pclk_n``
     - 0.323
     - 0.6
     - 3.543
     - 5.1
   * - w and n
     - ``sclk``
     - 0.140
     - 0.8
     - not recorded
     -

In mode shift on the release 1.0.1 layouts, ``tck`` reached the tile's sample registers up to 0.44 ns before its processing registers at the slow corner, so the ``tck`` port registers spread wider than in the functional modes. Sign-off's clocks check allows 2% of the 40 ns period there, and passes in release 3.0.

Sign-off
--------

The sign-off configurations name the kit's own Liberty files of the cells at each corner (``[[corner]]``), the revision that synthesis, the layout and the hand-off views use. By default the command would time the cells with the older copy in the OpenROAD flow's platform folder (revision 0.1.3, against the kit's 0.1.4), which gave the channel 0.22 ns more setup slack on its worst path, a multiplier behind the coefficient SRAM.

``make signoff`` runs the sign-off command on the whole of each level at the specification's grade (``signoff/ttd_*.toml``) and then at the 150 MHz grade (``signoff/ttd_*_150.toml``), the channel first within each grade, because the tile's checks of levels and of the channel's layout read the channel's report. It then runs the project's own checks at each grade. Only one whole run goes at a time. From a clean checkout of release 3.0, with 8 threads and 8 jobs, the whole target took 5,210 s, builds included (``runs/2026-12-24-release-3.0.rst``). Between layouts, ``make signoff-timing`` runs the slack and electrical checks alone on both levels at the specification's grade, into ``build/signoff/LEVEL.timing``. Both targets use 4 jobs unless ``SIGNOFF_JOBS`` says otherwise.

.. list-table:: Sign-off of the release 4.0.1 layouts (``runs/2026-12-25-release-4.0.1.rst``)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Channel
     - Tile
     - Channel, 150 MHz
     - Tile, 150 MHz
   * - Setup slack, worst mode and corner (ns)
     - +1.164
     - +1.526
     - +0.331
     - +0.693
   * - Hold slack, worst mode and corner (ns)
     - +0.109
     - +0.123
     - +0.109
     - +0.123
   * - DRC markers
     - 0
     - 0
     - 0
     - 0
   * - Static drop, worst rail
     - 0.080%
     - 0.261%
     - 0.090%
     - 0.293%
   * - Power, workload in mode W at the typical corner (mW)
     - 40.50
     - 197.74
     - 45.40
     - 221.67

LVS passes in all four whole runs, and the tile's power counts its four channels. The channel's worst setup path at 150 MHz runs from ``u_calibration.delayed_im[1]`` into the three-product registers, and the tile's ends at the channel input ``u_channel0/frame_start`` (+0.692 ns), ahead of the bin sum path into ``u_bin_sum.sum_i[12]`` (+0.723 ns). The channel's layout is release 4.0's. The tile's was laid out again with hold repair of the ends that miss alone, at a margin of 0.14 ns (``hold_repair_missed_only`` in ``flow/ttd_tile.tcl``): left to pad every end, the repair had put a buffer on the bin sum's setup-critical ``D`` pin, which no mode or corner needed (``runs/2026-12-25-bin-sum-hold-buffer.rst``). Release 4.0's figures are in ``runs/2026-12-24-release-4.0.rst``.

Both levels of release 4.0.1 are signed off at both grades. The whole runs gave SIGNOFF PASS with 29 and 30 checks passed at each grade. The mutant draws caught 27 of 30 and 18 of 20 at the channel and 28 of 30 and 17 of 20 at the tile, at both grades. The channel's FFT saturation mutants 24 and 26, which no input can reach, end their proofs without a verdict, and ``make check-fft-limits`` proves them (``runs/2026-12-24-channel-mutant-proofs.rst``). The shortest processing pulse, which no sign-off testbench can time, is not among the tile's locked limits, and the latency and mode switch check times it.

The release 4.1 tile was signed off at its commit with ``signoff/ttd_tile_row.toml`` and ``signoff/ttd_tile_row_150.toml``, which add the frozen check against the routed release 4.0.1 tile, the equivalence with the synthesized patched RTL and the comparison with the patched RTL. Both whole runs gave SIGNOFF PASS with 31 checks, with the slack, drop and DRC figures of release 4.0.1 above, and 197.745 and 221.674 mW (``runs/2026-12-25-release-4.1.rst``). A tile's whole run counts each channel at the power of the channel's last whole run, so ``make signoff`` runs the channel first at each grade. The figures of this section are those of releases 4.0.1 and 4.1. The release 4.2 tile is laid out anew, and its sign-off figures are not given here.

Open items
----------

- Global route now reads the tile's worst path within 0.07 ns of the sign-off at both grades (+0.669 ns against +0.597 ns at 150 MHz), with the fitted wire values (``runs/2026-12-24-estimate-fit.rst``). The detailed router still moves some long tile nets off the global router's layers, which no estimate models.
- The tile's global-route overflow at the spine's east end (3 tracks in release 1.0.1, 7 in release 2.0), which three floorplan attempts did not remove (``runs/2026-12-23-junction-third-attempt.rst``), is gone since release 3.0, and stays so in release 4.0.1. The rows above the output SRAM are still the only way out of the spine's east end for the nets between the spine, the column and the channels' east pins.
