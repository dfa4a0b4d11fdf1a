Constraints
===========

Each level has one SDC file for each mode, and the three files of a level share one body. The mode file sets the mode name and sources the shared part, which is ordered by clock and then by interface. The shared part takes the clock periods of the speed grade from ``constraints/ttd_grade.sdc``, which reads ``PCLK_W_PERIOD``, ``PCLK_N_PERIOD``, ``SCLK_W_PERIOD`` and ``SCLK_N_PERIOD`` from the environment and falls back to the specification's grade. Each sign-off configuration sets all four in its mode tables (``signoff/ttd_*_modes.toml`` and ``signoff/ttd_*_modes_150.toml``), and the Makefile exports the 150 MHz grade's to every stage of the flow. Synthesis, placement and sign-off read the same files. The periods below are the specification's grade; the 150 MHz grade's are 6.667, 10.0, 10.0 and 15.0 ns (specification, section Release 3.0).

.. list-table::
   :header-rows: 1

   * - Mode
     - Tile (``ttd_tile``)
     - Element channel (``ttd_channel``)
   * - W
     - ``constraints/ttd_tile_w.sdc``
     - ``constraints/ttd_channel_w.sdc``
   * - N
     - ``constraints/ttd_tile_n.sdc``
     - ``constraints/ttd_channel_n.sdc``
   * - scan shift
     - ``constraints/ttd_tile_shift.sdc``
     - ``constraints/ttd_channel_shift.sdc``
   * - shared part
     - ``constraints/ttd_tile_common.sdc``
     - ``constraints/ttd_channel_common.sdc``

Clocks
------

Every clock is created on a port, and no generated clock is used. The tile defines all four clocks in every mode, and case analysis decides which of them reaches the registers.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode W
     - Mode N
     - Mode shift
     - Setup uncertainty
   * - ``pclk_w``
     - ``pclk_w``
     - 7.5 ns, processing root
     - 7.5 ns, clock mux registers only
     - 7.5 ns, clock mux registers only
     - 0.25 ns
   * - ``pclk_n``
     - ``pclk_n``
     - 11.25 ns, clock mux registers only
     - 11.25 ns, processing root
     - 11.25 ns, clock mux registers only
     - 0.25 ns
   * - ``sclk``
     - ``sclk``
     - 11.25 ns
     - 16.875 ns
     - 11.25 ns, stopped at the test mux
     - 0.35 ns
   * - ``tck``
     - ``tck``
     - 40 ns, stopped at the test muxes
     - 40 ns, stopped at the test muxes
     - 40 ns, both roots
     - 1.0 ns

The element channel has the clocks ``pclk`` and ``sclk`` on its ports of the same names, with the periods of the selected processing clock and of ``sclk``. In mode shift it has one clock ``tck`` (40 ns) on both ports, because the tile's test muxes drive both roots from ``tck``. Hold uncertainty is 50 ps for every clock, and every level has 5% derates, early and late, on cells and nets.

Modes
-----

A mode is set by case analysis alone.

.. list-table::
   :header-rows: 1

   * - Pin
     - Mode W
     - Mode N
     - Mode shift
   * - ``test_mode`` (port of both levels)
     - 0
     - 0
     - 1
   * - ``scan_en`` (port of both levels)
     - 0
     - 0
     - 1
   * - ``GATE`` of the ``pclk_w`` clock gate (``*u_gate_w.u_icg``)
     - 1
     - 0
     - free
   * - ``GATE`` of the ``pclk_n`` clock gate (``*u_gate_n.u_icg``)
     - 0
     - 1
     - free

The case values sit on the clock gates' enable pins and not on the select registers. The select and enable registers of the clock mux therefore stay timed in every mode, and so do the paths between them. Note that in mode shift the clock mux output reaches only the test mux, whose select passes ``tck``. ``pclk_w`` and ``pclk_n`` are still defined there, so the clock mux registers, which are clocked ahead of the test muxes, are timed in shift as well.

Scan capture is not a mode of its own. Sign-off holds ``scan_en`` and ``test_mode`` at 0 when it compares the netlist with the RTL.

Scan capture
------------

The own capture timing check reads ``constraints/ttd_tile_capture.sdc``, which holds ``test_mode`` at 1 and ``scan_en`` at 0. It keeps the four clocks, their uncertainties, the drivers, the derates and the port budgets of mode shift, with the data and scan ports against ``tck``, and the bounds on the asynchronous inputs and the clock mux handshake. The crossings between the roots get no exception there, because both roots run on ``tck`` and those paths keep their setup and hold checks. The paths between the clock mux's registers on ``pclk_w`` and ``pclk_n`` and the two roots are false paths there, because those clocks are still in scan test and the registers that they clock ahead of the test muxes never change at a ``tck`` edge. At the 150 MHz grade ``pclk_w`` and ``tck`` have no common period, and the timer warned about those paths before they were dropped.

The file is written out in full and does not source the shared part. The flow counts ``ttd_tile_common.sdc`` among the inputs of every stage of the tile, so a capture branch in it would rebuild the layout. Sign-off does not read the file.

Tile port budgets
-----------------

Port budgets count from the mean clock arrival at the port registers of the port's clock (``at_mean_arrival`` of the sign-off helper). They are the same absolute figures in modes W and N. In mode shift the data ports keep the same figures against ``tck``. Every input is driven by ``sg13g2_buf_4`` and every output loads 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock (W and N)
     - Input delay min, max (ns)
     - Output delay min, max (ns)
   * - ``elem0_*`` to ``elem3_*``
     - ``sclk``
     - 0.5, 4.5
     -
   * - ``casc_in_*``
     - ``sclk``
     - 0.5, 5.5
     -
   * - ``casc_out_*``
     - ``sclk``
     -
     - 0.0, 5.0
   * - ``scan_in*``, ``scan_out*`` in mode shift
     - ``tck``
     - 0.5, 8.0
     - 0.0, 8.0
   * - ``scan_in*``, ``scan_out*`` in modes W and N
     - clock of the chain
     - 0.5, 1.0
     - 0.0, 1.0

The scan budgets are the project's own choice. In shift they are a fifth of the ``tck`` period on each side. In W and N the scan ports carry no data, and they are timed against the clock of their chain with a short outside delay, which keeps the chain ends constrained without binding the layout. Chain 0 of the tile and chain 0 of each channel (``scan_in[4]``, ``scan_in[8]``, ``scan_in[12]``, ``scan_in[16]``) hold ``sclk`` registers, and the other chains hold processing registers. ``mode_sel``, ``prst_n`` and ``srst_n`` are asynchronous and are bounded as described under `Crossings and asynchronous inputs`_. ``test_mode`` and ``scan_en`` are held by case analysis in every mode.

Element channel port budgets
----------------------------

The channel budgets are derived from the tile's floorplan and budgets with these figures at the slow corner:

- buffered wire: 0.5 ns per mm, as in the bin-sum budget of the plan (0.3 ns for about 600 um);
- register clock to output: 0.4 ns at the slow corner and at least 0.1 ns at the fast corner;
- tile port buffer: 0.15 ns;
- port register window: 0.3 ns, the largest distance that sign-off allows between a port register's clock and the mean arrival of its clock, which is also taken as the offset between the tile's launching registers and the channel's mean arrival;
- ``pclk`` skew: 0.6 ns over the flat tile.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Ports
     - Clock
     - min, max (ns)
     - Derivation of the maximum and the minimum
   * - ``elem_i``, ``elem_q``, ``elem_valid`` (in)
     - ``sclk``
     - 0.2, 5.5
     - Tile budget 4.5, port buffer 0.15, up to 400 um along the west edge and across the 20 um margin 0.2, window 0.3, total 5.15. The minimum is the tile's 0.5 less the window.
   * - ``blk_start``, ``srst_n`` (in)
     - ``sclk``
     - -0.2, 2.0
     - Clock to output 0.4, up to 2.3 mm (1.33 mm across and 0.94 mm up) from the block framing in the middle of the spine to the farthest pin on a strip edge 1.15, window 0.3, total 1.85. The minimum is the fast clock to output 0.1 less the window, rounded down.
   * - ``frame_start``, ``frame_tag``, ``cfg_*``, ``prst_n`` (in)
     - ``pclk``
     - -0.2, 2.0
     - As for ``blk_start``. The framing and configuration registers lie in the spine, and the reset synchronizers in the east column, nearer the pins.
   * - ``bin_valid``, ``bin_index``, ``bin_i``, ``bin_q`` (out)
     - ``pclk``
     - 0.0, 3.7
     - The bin-sum path after the channel pin: wire 0.3, carry-save stage 1.0, 20-bit add 1.5 and setup 0.15, total 2.95. The 5% derate on that part adds 0.15 and the ``pclk`` skew 0.6. The channel keeps 3.55 ns for its own clock to output. The minimum of 0 leaves hold at the bin-sum register to the tile, where the real skew is known.
   * - ``scan_in``, ``scan_out`` in mode shift
     - ``tck``
     - 0.5, 10.0
     - Tile scan budget 8.0, port buffer 0.15, up to 1.9 mm from the north pins to a strip's east edge 0.95, window 0.3, total 9.4.
   * - ``scan_in``, ``scan_out`` in modes W and N
     - clock of the chain
     - 0.2, 2.5
     - Tile budget 1.0 with the same buffer, wire and window, total 2.4. Chain 0 holds the ``sclk`` registers and chains 1 to 3 the ``pclk`` registers.

The inputs from tile registers keep 0.15 ns of their budget spare, and the element inputs 0.35 ns. The same figures stand in the channel's sign-off configuration, so a budget that moves must move in both places.

Crossings and asynchronous inputs
---------------------------------

``sclk`` is asynchronous to both processing clocks at every ratio, and ``pclk_w`` and ``pclk_n`` are asynchronous to each other. No clock groups are used. Every crossing path gets ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``, named by its source clock and the first synchronizer stage that it reaches, so that a new crossing path shows up as an unconstrained path between clocks.

.. list-table::
   :header-rows: 1
   :widths: 24 12 30 8 26

   * - Crossing
     - From
     - First stage (``*`` stands for the path above it)
     - Bound (ns)
     - Why the bound holds the crossing
   * - clock select and both resets
     - ports ``mode_sel``, ``prst_n``, ``srst_n``
     - ``*u_pclk_mux.u_sync_w``, ``*u_clocking.root_stop``, and the first stages of the reset synchronizers
     - one ``pclk_w`` period (7.5, 6.667)
     - Outside pins with no clock. The bound only keeps the wires short.
   * - clock mux request and halt
     - ``pclk_w``
     - ``*u_pclk_mux.request_seen`` and ``*u_pclk_mux.u_sync_halt``
     - 5.0
     - Handshake between unrelated clocks. Each side waits for the other's answer.
   * - clock mux acknowledge
     - ``pclk_n``
     - ``*u_pclk_mux.u_sync_idle``, ``*u_pclk_mux.idle_gate``, ``*u_pclk_mux.idle_request`` and ``*u_pclk_mux.u_sync_halted``
     - 5.0
     - As above. ``idle_gate`` and ``idle_request`` are first stages of synchronizers of the closed ``pclk_n`` gate whose second stages are the ``pclk_w`` gate's hold register and the request register.
   * - sample reset into the root stop
     - ``sclk``
     - ``*u_clocking.root_stop``
     - one ``pclk_w`` period (7.5, 6.667)
     - One bit, sampled until it is stable.
   * - processing clear
     - ``pclk_w``
     - clears of ``*u_process_cross_reset``
     - one ``pclk_w`` period (7.5, 6.667)
     - ``process_clear`` follows the mux's ``stopped`` one ``pclk_w`` edge late and changes only while both gates of the mux are closed: the mux opens a gate at the edge at which the clear is withdrawn, so no root edge meets it. In mode W the root is ``pclk_w`` too, and the removal check that the timer sees against it is dropped, because that edge cannot occur. The project's reset bench asserts at every change of the clear that the root has no rising edge within one ``pclk_w`` period of it, and the clear timing check times the clear against the last root edge at the coefficient SRAMs.
   * - into the sample crossing reset synchronizer
     - ``pclk_w``, ``pclk_n``
     - ``*u_sample_cross_reset.stage1``
     - one ``pclk_w`` period (7.5, 6.667)
     - ``cross_hold`` and the processing crossing reset ask for the sample side's clear through this first stage. Each is a register output that changes once per reset, and the request is held until the sample side is seen in reset.
   * - sample crossing reset seen on ``pclk_w``
     - ``sclk``
     - ``*u_clocking.u_sample_cross_sync``
     - one ``pclk_w`` period (7.5, 6.667)
     - One bit, held until it is seen, which ends the request of ``cross_hold``.
   * - processing crossing reset asserted
     - ``pclk_w``, ``pclk_n``
     - clears of ``*u_sample_cross_reset``
     - one ``pclk_w`` period (7.5, 6.667)
     - It passes their OR gate only while the sample reset is asserted, and then only falls, so it never releases them.
   * - sample count (Gray)
     - ``sclk``
     - ``*u_block_framing.u_count_sync``
     - 5.0
     - Below the shortest source period of both grades, so the bits of one step arrive before the next step starts and the reader sees at most one step.
   * - configuration FIFO write pointer (Gray)
     - ``sclk``
     - ``*u_config_fifo.u_write_sync``
     - 5.0
     - As for the sample count.
   * - configuration FIFO read pointer (Gray)
     - ``pclk_w``, ``pclk_n``
     - ``*u_config_fifo.u_read_sync``
     - 5.0
     - Below the ``pclk_w`` period of both grades (7.5 and 6.667 ns), as for the sample count.
   * - configuration FIFO words
     - ``sclk``
     - every register of ``*u_config``
     - one ``pclk_w`` period (7.5, 6.667)
     - A word is read two ``pclk`` cycles or more after its pointer step is sampled, and it stays unchanged until it has been read. It is cleared only while the processing root is stopped, because the sample crossing reset asserts only then.

The SRAM crossings have no timing path, because the macro has no arc from one port to the other. The overlap SRAM is the element channel's only crossing, so the channel's files hold no exception apart from the case analysis on ``scan_en`` and ``test_mode``. It is written on ``sclk`` and read on ``pclk``, and the frame start rule reads each address only after it is written, also at the clock ratio of 2.25 that a mode switch can leave (specification, Block framing). The output SRAM of the tile is written on ``pclk`` and read on ``sclk`` at a fixed latency. Its Gray write count feeds only an RTL assertion, so synthesis removes it and the files bound nothing there.

Only the processing clear lies inside one clock, ``pclk_w`` in mode W, for the reason in its row. In mode shift the sample and processing registers share ``tck``, and the exceptions that start from ``sclk`` match nothing there. The case values on the clock gates describe each mode's steady state. The handover between the modes is covered by simulation (the bench's ``switch`` run and the mode switch simulated on the netlist), not by timing.

Using the files
---------------

The mode file finds the shared part in its own folder, so you can read it from any working folder. The shared part sources ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, so synthesis needs that folder among its readable SDC folders.

Before the clock tree, ``at_mean_arrival`` gives the clock alone. After the tree is built, set ``::clock_tree_built`` to 1 and read the mode file again before timing repair, so that the port delays count from the register nearest the mean arrival.

Note that the register nearest the mean arrival can differ between corners. The hand-off SDC names the one that the flow picks on the routed level with the slow corner's library and parasitics, as the sign-off's slow session does. In release 4.0 the reference register of the tile's outputs in mode W arrives 0.023, 0.021 and 0.015 ns after the mean at the slow, typical and fast corners, so one file serves all three (:doc:`checks`, section Hand-off views). In mode shift ``tck`` runs through both roots, and a pick on unextracted wires with both corners loaded named a register 0.23 ns after the slow mean (``runs/2026-12-25-handoff-readback.rst``). A timer that takes the reference pin's arrival early and with reconvergence credit reads the output budgets tighter than the sign-off, by 0.17 ns at the tile's scan outputs.

When you write the channel's timing views for the tile, set the environment variable ``TTD_VIEW_SDC``. The files then leave out ``set_driving_cell``, because a timing view would otherwise count the driver of the clock port into every arc.
