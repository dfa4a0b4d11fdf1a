Integration notes
=================

The tile ``ttd_tile`` is a hard block in IHP SG13G2 that takes four antenna element streams at its west edge, forms one beam and adds it to the running sum that arrives from the upstream tile on the cascade. The sum leaves at the east edge for the next tile in the row, and the clock, mode, reset and test pins lie on the north edge. Inside, four copies of the element channel partition ``ttd_channel`` stand in strips, with the spine and the east column beside them. These notes are for you if you place the tile in a chip or calibrate an array of tiles. The ports themselves are described in :doc:`interface`.

Hand-off views
--------------

``make handoff`` builds the hand-off folder. It takes both levels through the clock trees, routing and the GDS merge where they are not built yet, and writes the views of each level ``NAME`` (``ttd_tile`` and ``ttd_channel``) into ``build/handoff/NAME/``, which the own checks read back. The scripts of the release 4.1 change (``flow/eco.mk``, ``flow/eco_row_header.py``, ``flow/eco_route.tcl``, ``eco/release_4.1/`` and ``signoff/ttd_tile_row*.toml``) stay in the tree, outside the build and CI, and run at commit ``42e7edf``, which builds the views of release 4.1.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``NAME.gds``
     - Layout of the routed level, with the kit's cells, the SRAMs and, in the tile, the channel's GDS
   * - ``NAME.lef``
     - Abstract of the routed level, written from the routed layout
   * - ``NAME.v``
     - Routed netlist, with the scan chains stitched
   * - ``NAME_slow.spef``, ``NAME_typ.spef``, ``NAME_fast.spef``
     - Parasitics of the routed layout from the kit's nominal extraction rules, with the capacitance scaled by 1.12 at the slow corner and by 0.88 at the fast corner, as the sign-off timing scales it. Resistance is nominal in all three.
   * - ``NAME_w_slow.lib``, ``NAME_w_typ.lib``, ``NAME_w_fast.lib``
     - Timing views in mode W, each written in a session of its own with one corner and that corner's SPEF loaded
   * - ``NAME_n_slow.lib``, ``NAME_n_typ.lib``, ``NAME_n_fast.lib``
     - Timing views in mode N, written the same way
   * - ``NAME_w.sdc``, ``NAME_n.sdc``, ``NAME_shift.sdc``
     - Constraints of each mode at the specification's grade, written by the router's timer as they were timed on the built clock tree
   * - ``NAME_150_w.sdc``, ``NAME_150_n.sdc``, ``NAME_150_shift.sdc``
     - The same at the 150 MHz grade (``pclk_w`` 6.667 ns, ``pclk_n`` and ``sclk`` in W 10.0 ns, ``sclk`` in N 15.0 ns), with the crossing bounds of that grade. The netlist, SPEF, Liberty and LEF serve both grades.
   * - ``NAME_spares.csv``
     - Spare cell map: each spare group with the centre of its cells and the cells by function and kind, written from the routed DEF by ``flow/spare_map.py``

The tile of release 4.2 is laid out anew from its RTL. Its ports and the edge of every pin are those of release 4.1, but the die is 3242.88 x 2169.72 um, against 3245.76 x 2169.72 um in releases 4.0.1 and 4.1, the plain channels between the stacked strips are 16.38 um in place of 20.16 um, and the pins take their places from the new layout, so a floorplan made for release 4.1 must take the new LEF. The channel is release 4.0.1's, byte for byte. The views of an earlier release are built from that release's own commit (README, section Releases), so take the set of the release that your chip uses. Unless a figure in these notes names release 4.2, it was measured on the layouts of release 4.0.1, from which release 4.1 was made, and the release 4.2 tile's own sign-off figures are not given here. A row that mixes release 4.1 tiles with older ones acts on a row header only in the release 4.1 tiles and in the older tile at the header's hop (:doc:`interface`, section Row headers in release 4.1).

You need the channel's files only to time the tile from its netlist, with ``ttd_channel.v`` linked under ``u_channel0`` to ``u_channel3``. ``make check-handoff`` reads these views back in a fresh timing session for each level, mode and corner, with nothing but the hand-off folder and the kit's Liberty files, and compares the worst slack with sign-off's (:doc:`checks`, section Hand-off views). The sessions run in OpenSTA. On the release 4.0.1 layouts every figure lies within 0.075 ns of the sign-off at both grades (``runs/2026-12-25-release-4.0.1.rst``).

.. list-table:: Files for each mode and corner
   :header-rows: 1
   :widths: 20 20 60

   * - Mode
     - Corner
     - Files
   * - W
     - slow, typical, fast
     - ``NAME_w.sdc`` (``NAME_150_w.sdc`` at 150 MHz), ``NAME_CORNER.spef``, and at the tile ``ttd_channel_w_CORNER.lib``
   * - N
     - slow, typical, fast
     - ``NAME_n.sdc`` (``NAME_150_n.sdc``), ``NAME_CORNER.spef``, and at the tile ``ttd_channel_n_CORNER.lib``
   * - scan shift
     - slow, typical, fast
     - ``NAME_shift.sdc`` (``NAME_150_shift.sdc``), ``NAME_CORNER.spef``, and at the tile ``ttd_channel_w_CORNER.lib``

One SDC for each mode and grade serves all three corners. Its port delays refer to one port register, which the flow picks on the routed level with the slow corner's library and SPEF. In mode W of release 4.0 its clock arrived within 0.023 ns of the mean arrival of the port registers at every corner. Time the tile's output budgets with the late clock arrival at that register, as OpenSTA does. A timer that takes it early and with reconvergence credit reads them up to 0.17 ns tighter.

Pins and layers
---------------

The tables below are generated from the tile's LEF by ``scripts/pins_by_side.py`` (``make pins-table``), here from the LEF of release 4.0.1. Every signal pin lies on the edge that the floorplan plans for it, and the south edge carries none. The release 4.2 tile keeps each pin on its edge, at places that its own layout gives.

.. include:: tile_pins.rst

Inside the tile, signals route on Metal2 to TopMetal1, and inside the channels on Metal2 to Metal5 (``min_routing_layer`` and ``max_routing_layer`` in ``flow/ttd_tile.tcl`` and ``flow/ttd_channel.tcl``). Metal1 carries the rails and the cell pins. The grid uses Metal1, Metal5 over each SRAM, TopMetal1 and TopMetal2, and TopMetal2 carries no signal. Because of these obstructions no chip wire or cell can cross the tile, and every chip net must end at a pin on the edge (Metal3 on the west and east edges, Metal4 on the north edge).

The supply pins are ``VDD`` and ``VSS``. Their TopMetal2 straps run across the whole width of the tile and end at the west and east edges, and their TopMetal1 straps end at the north and south edges. The chip's grid must meet the tile on TopMetal2 at the west and east edges, at the straps' positions in the LEF, and it can also join the TopMetal1 straps at the north and south edges. A TopMetal2 strap of the chip cannot run over the tile, because it would cross the tile's TopMetal2 straps of the other supply. The widths and pitches of the grid are given in :doc:`flow`, section Power grid.

The port budgets of the tile (:doc:`constraints`, section Tile port budgets) count from the mean arrival of the port's clock at the tile's port registers, not from the clock pin. The hand-off SDC gives each port delay against the clock pin of one such register (section Views for timing). In release 4.0.1 the port registers lie within 0.055 ns of their mean arrival in the channel and 0.039 ns in the tile in modes W and N, by the sign-off clocks check (``runs/2026-12-25-release-4.0.1.rst``).

Spare cells
-----------

Both levels carry groups of spare cells, so that a later change of function can be wired in the metal and via layers alone. Each group holds the cells below. The inputs of every cell are tied low by the two ``sg13g2_tielo`` cells of its own group, at most eight inputs on each, and the outputs are left open. The spare register's clock, data and reset are tied low too, so it stays in reset. No spare is in a scan chain, and the gates and tie cells are marked ``dont_touch`` so that timing repair leaves them as they are.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Function
     - Cell
     - Use
   * - ``nand2``, ``nor2``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - Any small gate, with the inverters
   * - ``inv0``, ``inv1``
     - ``sg13g2_inv_1``
     - Inversion, or a delay pair
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - Selection, or an AND or OR with one input tied
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - Comparison and parity
   * - ``buf``
     - ``sg13g2_buf_1``
     - Buffering a long new wire
   * - ``flop``
     - ``sg13g2_dfrbpq_1``
     - A new register with an asynchronous reset
   * - ``tie0``, ``tie1``
     - ``sg13g2_tielo``
     - Hold the group's inputs, and give a constant 0 to a change

The groups stand on a grid over each placement region: 17 by 2 over the channel's core, 13 along the tile's spine and 2 by 9 over the east column. A group placed over an SRAM moves to the rows beside it. The hand-off map gives each group's place. In the routed layouts of release 4.0, every point of the channel's core outside the SRAMs lies within 158.7 um of a group, and every point of the tile's spine and column within 148.8 um (``flow/spare_map.py``, ``runs/2026-12-24-release-4.0.rst``). The four strips of the tile are served by the channel's own groups.

Release 1.1, a metal-only change, used five spare cells of the tile near the packet parser (the ``nand2``, ``nor2`` and ``mux2`` of ``spare06`` and the ``mux2`` of ``spare05`` and ``spare07``). From release 2.0 that change is part of the RTL, and every release since lays both levels out again, so the flow places the spare groups anew. Release 4.0 has 34 groups in the channel and 31 in the tile. The hand-off map lists the groups as placed and does not mark cells in use.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Level
     - Groups
     - Cells
     - Share of the level's cells in release 4.0 (sign-off size check)
   * - ``ttd_channel``
     - 34
     - 340
     - 1.2% of 28,287
   * - ``ttd_tile``
     - 31
     - 310
     - 1.5% of 21,115

In release 1.0.1 the 340 and 310 spare cells were 1.0% of the channel's 33,020 placed cells and 1.1% of the tile's 27,661.

Clocks and modes
----------------

The tile has four clock roots, all on the north edge. ``sclk`` is asynchronous to both processing clocks at an unknown phase, and ``pclk_w`` and ``pclk_n`` are asynchronous to each other.

.. list-table::
   :header-rows: 1
   :widths: 14 28 28 30

   * - Clock
     - Mode W
     - Mode N
     - Mode shift
   * - ``pclk_w``
     - 133.33 MHz, drives the processing root
     - 133.33 MHz, runs but is not selected
     - blocked at the test mux
   * - ``pclk_n``
     - 88.89 MHz, runs but is not selected
     - 88.89 MHz, drives the processing root
     - blocked at the test mux
   * - ``sclk``
     - 88.89 MHz
     - 59.26 MHz
     - blocked at the test mux
   * - ``tck``
     - blocked at the test muxes
     - blocked at the test muxes
     - 25 MHz on both roots

The frequencies in the table are those of the specification's grade. At the 150 MHz grade, which release 3.0 added, ``pclk_w`` is 150 MHz (6.667 ns), ``pclk_n`` and ``sclk`` in mode W are 100 MHz (10.0 ns), and ``sclk`` in mode N is 66.67 MHz (15.0 ns). ``tck`` is 25 MHz at both grades.

Both processing clocks must run in both functional modes, because ``mode_sel`` is synchronized on ``pclk_w`` alone, the ``pclk_w`` side decides each handover of the glitch-free mux, and ``pclk_n`` acknowledges it. ``mode_sel`` is 0 for mode W and 1 for mode N. It is asynchronous and may change at any time, and a change that comes during a handover waits until the handover is complete. The mux follows a fall of ``mode_sel`` at once, and a rise only once ``mode_sel`` has stood high for 128 ``pclk_w`` cycles, so the root moves to ``pclk_n`` about 1 us after ``mode_sel`` rises, and changes in quick succession cost at most one handover to ``pclk_n`` and one back in any 128 ``pclk_w`` cycles (specification, section Clocks and modes). After a processing reset the root starts on ``pclk_w``, and in mode N it moves to ``pclk_n`` in the same way. Mode shift is set by ``test_mode`` and ``scan_en`` at 1, which put ``tck`` on both roots and hold both resets inactive. The 20 scan chains are described in :doc:`flow`, section Scan chains, and the chains of a build with their lengths stand in ``build/LEVEL/scan_chains.txt``.

In scan capture (``test_mode`` 1, ``scan_en`` 0) ``tck`` drives both roots, and the paths between the sample and the processing domain become paths of one clock. The project's capture timing check times them on the flat tile at the slow and fast corners (:doc:`checks`, section Scan capture timing). On the layouts of release 4.0.1 every path between the roots meets hold, the worst by 0.186 ns at the fast corner at both grades (``runs/2026-12-25-release-4.0.1.rst``), so your test program needs to mask no register, and ``constraints/capture_mask.txt`` lists 0 registers. Release 4.0's worst was 0.190 ns and release 3.0's 0.199 ns. The spare registers, whose clock is tied low, capture nothing. The check times one capture pulse, and no capture pattern was simulated.

Modes W and N switch at run time without a reset. The converter changes ``sclk`` and you change ``mode_sel`` in this order:

.. list-table::
   :header-rows: 1

   * - Switch
     - First step
     - Second step
   * - W to N
     - ``sclk`` falls from 88.89 to 59.26 MHz
     - ``mode_sel`` rises to 1
   * - N to W
     - ``mode_sel`` falls to 0
     - ``sclk`` rises from 59.26 to 88.89 MHz

In this order the processing clock is never slower than 1.5 times ``sclk``, apart from the few cycles of the mux handover. Between the two steps ``pclk_w`` runs against the slow ``sclk`` (a ratio of 2.25), which the frame start rule allows. At the 150 MHz grade ``sclk`` moves between 100 and 66.67 MHz in the same order. In the other order ``pclk_n`` would run against the fast ``sclk`` at a ratio of 1, too slow for the 72 processing cycles that every block of 48 slots needs. No least time between the two steps is specified, and the testbench's ``switch`` run leaves 120 slots between them in each direction.

During a handover one gate of the mux closes before the other opens, so the processing root pauses for a few cycles of each clock, and no pulse on it is shorter than half a ``pclk_w`` period (3.75 ns, and 3.333 ns at the 150 MHz grade). That pulse is checked by the project's latency and mode switch check (``make check-latency``), which times the processing root in zero-delay simulations of the RTL and of both netlists. In release 4.0.1 the shortest pulse is 3.750 ns at the specification's grade and 3.334 ns at the 150 MHz grade (``runs/2026-12-25-release-4.0.1.rst``), and the check fails on the clock mux mutants 23 and 95 of the tile's draw. The sign-off command's testbench cannot reach the root, which is seen at no port. The stream at the ports goes on without a break. Each slot is taken and driven, no sample is lost or repeated, and the latency stays at 164 ``sclk``. The output buffer absorbs the pause. The worst ordering measured on the release 4.2 RTL is a fall of ``mode_sel`` that reverses a handover that has just started, with ``sclk`` raised in the next slot, aimed at slots 19 to 21 of a block. It leaves a deadline margin of 20.43 ns at the specification's grade and 18.22 ns at the 150 MHz grade, against the 20 ns that the four handshake bounds of the clock mux may take, so the 150 MHz grade misses that target by 1.78 ns (specification, section Release 3.0). Every output word of those runs is correct.

Resets
------

``prst_n`` resets the processing domain and ``srst_n`` the sample domain. ``srst_n`` clears the sample domain at once. Either reset stops the processing root before the processing domain is cleared. The clock mux closes each of its gates on the gate's own clock, from the third ``pclk_w`` edge after the fall, and the processing domain is cleared once both gates are closed, so ``pclk_w`` must run whenever either reset falls, and ``pclk_n`` while the root is on it. Each is released through synchronizers in the domains that it resets, so you need not assert or release it on a clock edge. Each must be held low for at least 135 ns (eight ``sclk`` cycles in mode N at the specification's grade, nine at the 150 MHz grade), alone or together with the other.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Cascade output meanwhile
     - Inside the tile
   * - ``srst_n`` alone
     - ``casc_out_*`` are low while it is asserted. The tile takes the first cascade word at the third ``sclk`` edge after the release, or at the fourth if the release meets an edge, and drops the words before it, so ``casc_out_valid`` stays low until that word leaves 164 slots later.
     - The sample domain is cleared at once. The processing root stops as for ``prst_n``, and the processing domain and the sample side of every crossing are cleared once it has stopped, so the processing logic restarts too.
   * - ``prst_n`` alone
     - The delayed upstream words and the packet words are passed on as before. The east port registers drive no beam from the third ``sclk`` edge after the fall, or from the fourth if the fall meets an edge (:doc:`interface`, section Resets).
     - The processing root stops at the third ``pclk_w`` edge after the fall in mode W, and later in mode N, the processing domain is cleared once it has stopped, and the sample side of every crossing two ``sclk`` edges after that. Packets addressed to the tile are ignored.
   * - both
     - As for ``srst_n`` alone.
     - Everything is cleared.

No port accepts a transfer while the logic behind it is in reset. Because ``casc_out_*`` carry no valid word during an ``srst_n`` reset and for 164 slots after it, such a reset of one tile breaks the row's sum for every tile downstream for that time.

After ``srst_n`` the next strobe on ``casc_in_blk`` becomes block 0. After ``prst_n`` alone, block 0 is the next block start of the tile's own framing, which keeps running. The beam stays off until block 0's first sample is due at the output. Send the strobe after ``srst_n`` at least 8 slots after the release. A block start within 8 slots of the release of either reset may become block 0 or be missed, and then the next one, 48 slots later, is block 0. The tile's beam takes every block start from the fifth ``sclk`` edge after the release of ``srst_n`` and from the third after the release of ``prst_n`` alone, one edge later when a synchronizer meets its clock edge. After ``srst_n``, alone or with ``prst_n``, the block counter leaves reset two slots before the sample side of the crossings, so a strobe in between starts the framing and ``casc_out_blk`` marks that block 164 slots later, while the beam, and the block count that headers name, start at the following block start. That block leaves with the upstream words alone and the beam off, so no output word is wrong. Delay and page return to 0. The coefficient table is not reset and keeps its contents, and a coefficient write that is in flight when ``prst_n`` falls either lands or is lost, with no other address changed.

Latency and the cascade
-----------------------

The latency L is 164 ``sclk`` in both modes, against the specification's limit of 192. A sample or word that the west port registers take at ``sclk`` edge e is driven on ``casc_out_*`` by the east port registers at edge e + 164. The west port registers of the element streams are those of the channels (``west_i``, ``west_q`` and ``west_valid``), and those of the cascade input are in ``u_cascade_delay``. In time, L is 1845 ns in mode W and 2767.5 ns in mode N at the specification's grade, and 1640 ns and 2460 ns at the 150 MHz grade.

The figure was measured by the project's latency check (``make check-latency``, ``scripts/check_latency.py``). It runs the testbench's ``workload``, ``mode_n`` and ``switch`` runs on the RTL, on the synthesized netlists and on the routed netlists of both levels. In each mode it counts the ``sclk`` edges from the one that samples an impulse on element 0 to the one at which the east port registers drive its peak. On release 4.0.1 it gave 164 in mode W and 164 in mode N on the RTL, the synthesized and the routed netlists at both grades (``runs/2026-12-25-release-4.0.1.rst``), as on every earlier release. The cascade path is not measured by the impulse, but the testbench compares every output slot with the input 164 slots earlier, which checks it exactly. The simulations have no delays, so the figure is a count of clock edges, and it holds as long as the tile meets timing.

The figure is taken at delay 0. A delay of d samples that a packet sets for a channel adds d to the path of that element, on top of L, and the fixed 164 slots are the same for every element of the tile. In every slot the tile adds its beam to the upstream word that arrived in the same slot as its element samples. When you align tiles along the cascade, the element streams of each tile must therefore arrive 164 slots, plus the slots that the link between the tiles adds, after those of the tile upstream for the same instant of the wavefront. The block strobe asks for the same offset, because ``casc_in_blk`` must mark the first sample of a block on the cascade and on the element streams in the same slot, and ``casc_out_blk`` marks it 164 slots later. The per-element delay of 0 to 16 samples is then left for steering and calibration. Because L is the same number of slots in both modes, a mode switch changes none of these offsets.

Each tile forwards a packet word in its slot in place of the sum, so a packet word takes one sample slot out of the row's beam.

Configuration
-------------

The tile is configured only by packets on the cascade. Their format, the pending queues and the coefficient writes are given in :doc:`interface`, section Packets and configuration, and the outcome where two of them meet in the section Where requests meet.

Each channel holds at most two pending delay changes and two pending page changes. Count a change as pending from its packet's slot until 96 slots after the strobe of the block that it names. A third change of the same field for the same channel while two are pending is dropped, and an all-channel packet counts against every channel. Two changes of one field for the same block take one entry, and the later packet wins.

From release 4.1 a delay or page header with bit 15 set is a row header, which every tile of the row acts on at the same block of the beam. Use it to move a whole row to a new calibration page at a temperature step or a band change, or to set one delay in every element for a boresight test, with one packet in place of one per tile. Each tile counts the row change against its own pending queues, so a tile whose queue for the field is full drops it while the others take it. Send bit 15 as 0 in every header that should address one tile, and keep rows at 16 tiles at most.

Coefficient writes are not queued and reach the coefficient SRAM at once. A write to the active page during traffic takes effect at a bin that depends on the clock phase, so load a page that is not active and then select it with a page packet. The table must be loaded before the beam is used. Send no packet after a reset until block 0 has started, because it is ignored.

Views for timing
----------------

For the chip's timing with the tile as a block, use the tile's Liberty view of the mode and corner. For timing the tile from its netlist, alone or in the chip, use the routed netlists, the SPEF of the corner and the SDC of the mode, with the kit's Liberty files of that corner for the cells and the SRAM.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Mode
     - Liberty view (CORNER is slow, typ or fast)
     - Netlist timing
   * - W
     - ``ttd_tile_w_CORNER.lib``
     - ``ttd_tile.v`` with ``ttd_channel.v``, ``ttd_tile_CORNER.spef`` with ``ttd_channel_CORNER.spef`` read under each channel instance (``read_spef -path``), and ``ttd_tile_w.sdc``
   * - N
     - ``ttd_tile_n_CORNER.lib``
     - As for W, with ``ttd_tile_n.sdc``
   * - shift
     - none
     - As for W, with ``ttd_tile_shift.sdc``

.. list-table::
   :header-rows: 1
   :widths: 10 24 30 14 22

   * - Corner
     - Kit cells
     - Kit SRAM
     - SPEF
     - Judged by sign-off
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C``
     - ``NAME_slow.spef``
     - setup and hold in every mode
   * - typ
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C``
     - ``NAME_typ.spef``
     - power on the workload
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C``
     - ``NAME_fast.spef``
     - setup and hold in every mode

At the 150 MHz grade, use ``ttd_tile_150_w.sdc``, ``ttd_tile_150_n.sdc`` and ``ttd_tile_150_shift.sdc`` in place of the SDC files in the table. The kit holds the SRAM's fast view at -55 C only, so the fast corner pairs it with the cells at -40 C. No timing limit is judged at the typical corner.

Each hand-off SDC contains the four clocks with their uncertainties and propagated clocks, the case analysis that sets the mode (``test_mode``, ``scan_en`` and the enables of the two clock gates of the processing mux), the port budgets, drivers and loads, the 5% early and late derates, and the bounded crossings between the clocks with their hold checks removed. The driver cell ``sg13g2_buf_4`` is named without a library, so that the library of the corner supplies it. The port delays are given against a reference pin, the clock pin of the port register that lay nearest the mean arrival of the port's clock on the routed tree. The files source nothing and read no variable. They rely on the instance and pin names of the routed netlist of the same build and on the built clock tree, so they fit only ``NAME.v`` with its SPEF. The channel's SDC files time the channel alone. Note that the constraints under ``constraints/`` are not the ones to hand on, because they find the reference registers at run time with a procedure of the sign-off command.

Power and IR drop
-----------------

Budget your tile with the sign-off command's power figures of release 4.0.1 at the grade that you run. Each is the power check of one run on the routed netlist with extracted parasitics, on the whole ``workload`` run in mode W and on the whole ``mode_n`` run in mode N, at the clock periods of the mode and grade (at the 150 MHz grade on the testbench copy with that grade's periods). The tile's figure adds four times the channel's to the tile's own cells and SRAMs, as the tile's whole run does.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Channel
     - Tile with four channels
     - Channel, 150 MHz
     - Tile with four channels, 150 MHz
     - Release 3.0, tile with four channels
   * - W, typical
     - 40.50 mW
     - 197.74 mW
     - 45.40 mW
     - 221.67 mW
     - 202.20 mW
   * - W, fast (budget)
     - 50.23 mW
     - 245.01 mW
     - 56.30 mW
     - 274.65 mW
     - 250.35 mW
   * - N, typical (budget)
     - 24.34 mW
     - 120.30 mW
     - 27.33 mW
     - 135.06 mW
     - 122.66 mW

The figures come from ``runs/2026-12-25-release-4.0.1.rst``, and are 0.01 to 0.03 mW above release 4.0's (197.72, 244.98 and 120.29 mW, and 221.65, 274.62 and 135.05 mW at 150 MHz). The last column, at the specification's grade, from ``runs/2026-12-24-release-3.0.rst``. At the 150 MHz grade release 3.0's tile gave 226.67, 280.64 and 137.72 mW. They are estimates: glitches are not counted, and the SRAMs' power is the kit's Liberty model. The project's own script, ``make power-figures``, reads the busiest window of the workload with the project's timer, which counts the kit's scan flip-flops at about 1/1.42 of the sign-off's reading, so its figures (release 1.0.1: 334.6 mW at W fast) are not the budget figures.

The specification's static drop limit is 3% per rail. Because a channel's drop adds to the tile's drop at the channel's pins, the locked limits share it out as 1.5% for the tile and 1.5% for the channel, each counted from the supply pins of its level. Together they take the whole 3% from the tile's TopMetal2 pins down to a channel's cells, and no share of it is set aside for the chip. The drop of the chip's grid up to the tile's pins comes on top. Measured in the release 4.0.1 runs, the tile drops 0.261% and the channel 0.080% on the worst rail at the specification's grade, and 0.293% and 0.090% at the 150 MHz grade, 0.383% together. If you hold the whole drop from the chip's supply to a cell of the tile at 3%, the chip's grid can take up to 2.61% on these figures, which are measurements and not limits.

Open items and estimates
------------------------

The release 4.3 tile leaves at least 20 ns of output deadline margin in every mode switch ordering at both grades (specification, section Release 3.0), and a reset stops each gate of the clock mux on its own clock (section Resets).

Both levels of release 4.0.1 are signed off by the sign-off command at both grades. The whole runs with ``--record`` gave SIGNOFF PASS at the channel and the tile, with 29 and 30 checks passed at each grade, the release bars passed at all four configurations, and all sixteen own checks pass at each grade (``runs/2026-12-25-release-4.0.1.rst``). The channel is release 4.0's layout, and the tile was laid out again with hold repair of the ends that miss alone.

The hand-off check of release 4.0 read the tile back in mode W at the typical corner with +3.506 ns of setup slack, against +3.635 ns in the sign-off's typical session, 0.129 ns apart where the check allows 0.100 ns. Its sessions ran in the placement tool, which takes the clock at an output delay's reference pin early and with reconvergence credit. Read back in OpenSTA, as the check now does, the same views give +3.675 ns there, and every figure lies within 0.083 ns of the sign-off at both grades (``runs/2026-12-25-handoff-readback.rst``).

Global routing of both levels ends with no overflow in release 4.0.1, and the routed layouts have no DRC violation. The output SRAM has stood 14.4 um clear of the spine's east end since release 3.0 (``runs/2026-12-24-grade-150-flow.rst``). The rows above it are still the only way out of the spine's east end for the nets between the spine, the column and the channels' east pins, so the junction leaves little room for a later change of the tile's routing there.

These figures are estimates or leave something out:

- The tile's sign-off timing (setup +1.526 ns, and +0.693 ns at the 150 MHz grade, hold +0.123 ns) reads the channels through their Liberty views, an abstract, and leaves out the paths inside the channels. The tile's hand-off Liberty views are written with the same channel views loaded, and in mode N too they use the channel's mode W views.
- The flat timing check (``make check-flat-timing``) reads the netlists and parasitics of both levels and gives the figures to rely on. It reads each corner's SPEF in a session of its own and gives setup +1.089 ns and hold +0.114 ns at the specification's grade, and setup +0.256 ns and hold +0.114 ns at the 150 MHz grade (``runs/2026-12-25-release-4.0.1.rst``). Sign-off extracts the layout afresh, with about 2% less capacitance than the flow's extraction, so the flat figures are close to, not the same as, a flat sign-off.
- The bin sum path from a channel's rotator output into ``u_bin_sum``, the known risk of the specification, has +0.723 ns at sign-off at the 150 MHz grade in release 4.0.1 (``u_channel0`` into ``u_bin_sum.sum_i[12]``), against +0.597 ns in release 4.0, where a hold buffer that no mode needed sat on it, and +1.351 ns in release 3.0. The tile's worst path is now ``u_channel0/frame_start`` at +0.692 ns.
- From release 4.0 the flow estimates wires with values fitted to each level's sign-off extraction (``runs/2026-12-24-estimate-fit.rst``). In release 3.0 the global route read the tile's long paths between the column and the channels about 0.6 ns better than the sign-off, so judge a change of the tile by its routed timing.
- The sign-off clock figures of the tile count only its own registers. The skew and insertion delay across the channels come from the flat clock check (:doc:`flow`, section Results after routing). In release 4.0.1 it gives a ``pclk`` skew of 0.144 ns in modes W and N, an ``sclk`` skew of 0.077 ns and an insertion delay of 3.158 ns in W and 3.190 ns in N, on the layout that serves both grades.
- The antenna check of the sign-off command sees the channels as an abstract. ``make check-antenna`` on the whole GDS passes in release 4.0.1 at both grades, with no marker.
- The tile's sign-off power counts each channel copy at the figure of the channel's last whole run of the same grade (40.50 mW, and 45.40 mW at the 150 MHz grade). The budget figures above are the sign-off command's, and the project's own script reads the scan flip-flops lower (section Power and IR drop).

No figure rests on a typical-only model. The kit has slow, typical and fast views of the cells and of the SRAM, and the channel's views are written at all three corners. Sign-off's power and the clock slew at the registers are measured at the typical corner alone, and the budget figures at the fast corner in mode W and the typical corner in mode N.

These were not checked:

- The mode handover is not timed, because the case analysis describes each mode's steady state. It is covered only by the simulations without delays.
- Metal density is not checked, nor are DRC and LVS inside the kit's SRAM, which both decks take as a black box. The flow fills the rows with filler cells and inserts no metal fill.
- No scan capture pattern was simulated.
- The equivalence checker gives no verdict on the three-product multiplies against the four-product form at full width. The unit test ``tests/unit/cmul_tb.sv`` compares both forms in every cycle, and the design review proved the sums equal with solver lemmas that were encoded from the RTL by hand (design review, section Release 4.0).
- The tile's survivor 111, the FFT's shared bank counter without reset, rests on simulation and on proofs of its counters and of two of its three banked stages, because the proofs of stage 1 and of the transform around the stages end without a verdict. The channel's 8 and the tile's 0 are proved equivalent by ``make prove-unreset``. The tag queue survivors (the channel's 90 and 112 and the tile's 105) are proved only under the channel's frame order (:doc:`verification`, section Surviving mutants).
