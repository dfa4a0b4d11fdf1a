Verification
============

The tile is verified from its ports by one self-checking testbench, ``ttd_tile_tb``. The bench was written from the specification and the interface chapter alone, and it knows nothing of the RTL beyond the port list of ``ttd_tile``. It drives the west ports on ``sclk``, reads the east ports at every ``sclk`` edge and judges every output word in one of two ways:

- Exact: a vector case from the bit-accurate model (``tests/cases/NAME.stim.hex`` and ``NAME.exp.hex``) is replayed slot by slot, and every output field that the case defines must match bit for bit.
- Independent: the bench generates its own traffic and predicts the outputs from its own reading of the specification. Packet forwarding, the cascade table, the block strobe and the reset behaviour are predicted exactly, and the beam is compared with a floating-point overlap-save reference within a tolerance derived below.

Bench structure
---------------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/ttd_tile_tb.sv``
     - Top module: the tile as ``dut``, clocks, resets, the per-edge step and the runs.
   * - ``tb/ttd_tb_pkg.sv``
     - Package with the constants, the packet functions and the classes below.
   * - ``tb/ttd_tb_stimulus.svh``
     - Class ``stimulus``: random, tone and impulse element data, upstream words, block strobes and scheduled packets.
   * - ``tb/ttd_tb_vectors.svh``
     - Class ``vector_case``: reads a vector case and compares the outputs with it.
   * - ``tb/ttd_tb_model.svh``
     - Class ``tile_model``: the input history, the packet parser, the pending queues, the coefficient table, the reset state and the output check.
   * - ``tb/ttd_tb_beam.svh``
     - Class ``beam_reference``: the floating-point beam of one block.
   * - ``tb/ttd_tb_epoch.svh``, ``ttd_tb_random.svh``, ``ttd_tb_report.svh``
     - Tile state between two resets, the random number generator and the error count.

In every ``sclk`` cycle the bench samples the outputs 0.8 ns after the rising edge, checks them, and then drives the inputs of the next slot. The output seen at edge e belongs to the input slot e - 164. Shortly after each falling edge the bench samples the outputs again and fails the run if they have changed, because the east port registers drive them from the rising edge; a fall of ``srst_n`` after the rising edge is the only exception, since it clears them at once (:doc:`interface`, section Resets). A slot whose outputs are all low at the sampling point after such a fall is not compared with the model; every other slot is. A run prints its progress as it goes and ends with ``BENCH PASS``, or ``BENCH FAIL`` followed by the first error. A watchdog ends a run that stops making progress.

Runs
----

Every run applies its resets, starts the block strobe and loads coefficients with packets after framing has started, because the tile ignores packets before that. Apart from the power-up step described under Random start state, functional runs keep ``test_mode`` and ``scan_en`` low and leave ``tck`` still.

.. list-table::
   :header-rows: 1
   :widths: 20 8 40 15 17

   * - Plusargs
     - Mode
     - What it checks
     - Figures
     - Covers
   * - ``+test=workload``
     - W
     - Replays the ``workload`` case (random data, delays and pages over 40 blocks, packets of every kind). Then, after both resets, sends an impulse through each channel and measures the latency from the input edge of the impulse to the output edge of its peak.
     - ``samples_per_sclk``, ``latency_w_sclk``
     - R3, R4, S2
   * - ``+test=mode_n``
     - N
     - Replays the ``impulse`` case and then the ``workload`` case, with both resets between them, and measures the latency as above.
     - ``latency_n_sclk``
     - R3, R4
   * - ``+test=switch``
     - W, N, W
     - Replays the ``workload`` case while the clocks switch in the specified order. ``sclk`` drops to 59.26 MHz four blocks and 17 slots after the first strobe of the case, ``mode_sel`` rises 120 slots later, falls 200 slots after that, and ``sclk`` returns to 88.89 MHz another 120 slots on, so ``pclk_w`` runs against the slow ``sclk`` for 2.5 blocks each way. The exact comparison at L = 164 finds any lost or repeated sample and any change of latency. In this run ``pclk_n`` rises 2.0 to 3.6 ns after a rising edge of ``pclk_w``. At that phase a ``pclk_w`` gate that opens less than 3.75 ns after the start of the last ``pclk_n`` pulse always leaves a phase under 3.75 ns on the processing root, while at a random phase such an overlap can merge into pulses of normal length.
     - none
     - R2
   * - ``+test=packets +seed=1``
     - W
     - Two delay changes pending in reversed block order, channel and all-channel changes for one block (the later wins), delays 0 and 4096, a third pending change dropped, packets for other tiles forwarded with the hop decremented, other types forwarded unchanged, ahead 0 and delays above 4096 ignored, a coefficient header without data, packets before framing, a packet in a strobe slot, a stray strobe and a missing one. Two all-channel page changes are then pending in reversed block order and a third is dropped, so that every channel's page queue is full once. Random changes follow in every block.
     - none
     - R3, R4, S2
   * - ``+test=coef_collision +seed=2``
     - W
     - A tone in bin 9 of every channel while bin 9 of the active page is rewritten in six trains of 24 writes, one write every two slots for a block with a one-slot gap halfway, and ``sclk`` 0.44% slow so that its phase drifts against ``pclk``. Each train spans one read of the bin, so one of its writes lands on or next to the calibration read of the address. A frame that meets a train must use one of the values written before or during it, and every later frame the last one. The whole active page is then rewritten in the order in which calibration reads it, under random data, and every block after it is checked against the new table. The run ends with the search for a held write at a processing reset that is described under Held write at a reset.
     - none
     - R6
   * - ``+test=reset_p +mode=n +seed=3``
     - N
     - All four pages are loaded, then six ``prst_n`` pulses of 135 ns come in mid-traffic, each 0 to 5 slots after a delay packet so that it meets every cycle of the configuration transfer, some with a coefficient write while the reset is asserted. The cascade must pass the delayed upstream words and forward packets with the beam off, the packets must be ignored, and the beam must restart at the next strobe with delay and page 0 and the block 0 frame starting from zeros. A page change after each reset moves through all four pages, so that every page is checked unchanged after a reset. An all-channel delay change named for block 1 is sent in slot 4 of block 0 after each reset, so that the second frame after a reset must find its own block in the pending queues.
     - none
     - R5, S1, S3
   * - ``+test=reset_s +mode=n +seed=4``
     - N
     - The same with ``srst_n``. The outputs must be low while the reset is asserted and for L slots after it, slots taken during the reset must never appear, and packets between the release and block 0 must be ignored.
     - none
     - R5, S1
   * - ``+test=reset_both +mode=w +seed=5``
     - W
     - The same with both resets asserted together.
     - none
     - R5, S1
   * - ``+test=saturation +mode=n +seed=6``
     - N
     - Upstream sums of 28,000 to 32,767 in magnitude with either sign and random beams, so that the cascade add clips high and low. The run fails when fewer than ten outputs clip in either direction. Then full-scale DC on every channel meets coefficients of +2 and -2 in I and in Q on bin 0, so that the calibration product saturates in both directions.
     - none
     - none

``+seed`` sets the bench's own random number generator, so a seed gives the same traffic in every simulator. ``+mode=w`` or ``+mode=n`` selects the mode of the reset and saturation runs. The vector runs take no seed, apart from the random phase of the clocks.

The plan review asks for an assertion that the four channels' ``bin_index`` agree whenever ``bin_valid`` is high (R1). That assertion lives in the RTL, because the bench does not reach inside the tile, and it is active in every run once the reset of its domain has been released. The RTL assertions are all disabled while their domain is in reset, because nothing that they check has a defined value before the reset has acted. A misaligned bin sum would also corrupt every beam sample of the block, which every run would see.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Measured as
   * - ``samples_per_sclk``
     - ``workload``
     - Valid output words per ``sclk`` cycle, from the first output block strobe of the case to its last slot. A forwarded packet word counts as a word, because it takes the slot of the sample that it displaces.
   * - ``latency_w_sclk``, ``latency_n_sclk``
     - ``workload``, ``mode_n``
     - ``sclk`` edges from the edge that samples an impulse on channel 0 to the edge at which the east port registers drive its largest output. With unit coefficients and delay 0 the impulse (12000, -12000) appears as (3000, -3000) in one slot.

The bench does not time the processing clock, because the bench of the sign-off command may not reach inside the design, and the processing root exists only inside the tile. The check of the shortest processing pulse is therefore the latency and mode switch check in :doc:`checks`. It times the tile's own root in zero-delay simulations of the ``workload``, ``mode_n`` and ``switch`` runs, on the RTL and on the synthesized and routed netlists, and judges the shortest pulse against half the grade's ``pclk_w`` period (3.75 ns, and 3.333 ns at the 150 MHz grade). Its bad inputs repeat the clock mux mutants 23 and 95 of the tile's draw in release 3.0, and it fails on both.

Beam tolerance
--------------

The beam reference computes the block's beam in real arithmetic: DFT/16 of the 64-sample frame of each channel (zeros for samples 0 to 15 of block 0), calibration by the coefficient of the active page, rotation by exp(-j 2 pi k d / 16384), the sum over channels, IDFT/16 and outputs 16 to 63. It differs from the tile only by the tile's rounding. The FFT, the calibration, the rotator and the IFFT each round several times, by at most half an LSB of the stage each time, and with random data these errors add like independent ones. The IDFT/16 of the sum of four channels has a noise gain of one (4 x 64 / 16\ :sup:`2`), so the beam error has about the standard deviation of one bin's error, about 0.9 LSB per component. Over 5,760 samples of random half-scale data in the arithmetic of :doc:`fft` the largest error was 3.6 LSB, and the runs above stay below 5 LSB.

The bench allows 8 LSB per component, about nine standard deviations. A check passes when the output lies within 8 LSB of sat16(upstream + beam), clipped to the 16-bit range, so an output that must saturate is checked exactly. The derivation holds while no FFT or IFFT stage saturates, which the bench ensures by keeping random element samples within half scale (magnitude at most 16,383) and random coefficients at magnitude 1.0 or less. The reference clips the calibration and rotator products at 18 bits as the tile does, so the full-scale DC of the ``saturation`` run is predicted too. The vector cases cover the rest bit for bit.

Timing windows
--------------

The specification leaves a few instants open within a small window, and the bench accepts either outcome inside these windows:

.. list-table::
   :header-rows: 1

   * - Event
     - Window the bench allows
   * - First slot taken after ``srst_n`` rises
     - Up to three ``sclk`` edges after the first edge that sees the release.
   * - Beam switched off after ``prst_n`` falls
     - Outputs at the first four edges after the fall may still carry the beam.
   * - Block 0 after a reset
     - The first strobe at least 8 slots after the release is block 0. A strobe within 8 slots may be block 0 or be missed, and the output then decides.
   * - A pending entry for block B is freed
     - Between 10 and 64 slots after block B + 1 starts.
   * - A coefficient write meets the frame of block B
     - When the write's data word comes 0 to 90 slots after block B + 1 starts, the frame may use the value before it or any value written in that window. Writes to more than one address of a channel's active page in the window leave the block's beam unknown.
   * - A coefficient write is hit by a reset
     - A write whose data word came up to 10 slots before the reset may or may not have landed, and the address counts as unknown until it is written again.

The bench never builds traffic whose outcome depends on an instant inside a window. A packet that would leave the outcome open fails the run as a bench fault, and a block whose coefficients are unknown is checked for its valid, packet and strobe flags only.

Running the bench
-----------------

The sign-off command builds the bench in Verilator and runs every row of the table, from the project root:

.. code-block:: sh

   signoff run signoff/ttd_tile.toml --only design,bench

The bench files, the include folder ``tb`` and the run list are given in ``design.json``. The configurations of the 150 MHz grade (``signoff/ttd_*_150.toml``) run a copy of the bench whose clock timing ``scripts/grade_bench.py`` sets to that grade's periods (``tests/bench/ttd_tile_tb_150.sv``, see :doc:`checks`).

To run the bench in Verilator alone, build it with the kit cell models of ``tests/unit/kit_cells.sv`` and the kit's SRAM model, and start each run from the project root, because the runs read ``tests/cases/``:

.. code-block:: sh

   S=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
   verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Itb \
     --top-module ttd_tile_tb -Mdir build/bench/obj -o ttd_tile_tb \
     rtl/*.sv tests/unit/kit_cells.sv $S/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
     $S/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tb/ttd_tb_pkg.sv tb/ttd_tile_tb.sv
   build/bench/obj/ttd_tile_tb +test=packets +seed=1

The same files also run in the four-state simulator listed in ``tools/README.rst``. All nine runs together take about one second on the RTL, of which ``coef_collision`` takes about a third. Each run apart from ``coef_collision`` is a few thousand ``sclk`` cycles long, so that the gate-level runs stay short. On a netlist every memory and register starts from random values or all ones, so no output is judged before the resets have acted, and the first frame of every block 0 after a reset starts from zeros.

Held write at a reset
---------------------

A coefficient write that meets the calibration read of its own address is held for one processing cycle. A ``prst_n`` fall in that cycle must leave the table as it was, apart from the written address, which may hold the old or the new value. No other address may change, because the table is not reset and no port accepts a transfer while the logic behind it is in reset. The ports do not show in which cycle a write meets the read, so the last part of ``coef_collision`` searches for it:

1. ``sclk`` is set to exactly two thirds of ``pclk_w``, so that every block reads bin 9 in the same cycle relative to its strobe.
2. A train of 30 all-channel writes to bin 9 of page 0, one every two slots from two slots into a block, meets the read of the previous block's frame. The candidate value that the frame used gives the first write slot whose value the read does not see, which is the only slot that can collide. The offset of that slot from the block start is kept.
3. 32 processing resets of 135 ns follow. Before each one, a single write to bin 9 is sent at the kept offset into a block (block 1 after the previous reset), and the reset falls 0 to 108.5 ns after its data word, in steps of 3.5 ns. The step is below half a ``pclk_w`` cycle, so at least two falls land in each cycle, and the last fall is still within the 10 slots in which the bench counts the write as in flight.
4. Steps 2 and 3 are done with the train on even and on odd slots, then once more after one ``sclk`` period has been stretched by 3.75 ns. The stretch moves the ``sclk`` edges by half a ``pclk_w`` cycle against the processing clock, because a write can only land in two of every three processing cycles, and which two depends on that phase.
5. Bin 9 is written once more after the last reset, and six blocks of random data then check every bin of page 0 through the beam.

The four groups take 128 resets and make ``coef_collision`` about 22,000 ``sclk`` cycles long, against about 2,000 before. When the groups were run one at a time against mutant 109 (below) with seeds 1 to 12, which set the clock phases, exactly one group caught it for each seed. It is a group with the train on even slots, before the stretch for five seeds and after it for seven, so neither group alone is enough. The odd groups are kept because the phase of the read against the slots is not specified. Because the writes address all channels, the held cycle occurs in all four channels at once.

Random start state
------------------

Each run begins with a power-up step of 3 ns before any clock starts. The bench drives ``prst_n``, ``srst_n`` and ``test_mode`` high at time zero, lowers both resets after 1 ns and lowers ``test_mode`` 1 ns later. Only then does it start the clocks and apply the run's own first reset.

The step is needed because an event-driven two-state simulator clears a flip-flop with an asynchronous reset only on a falling edge of its reset, or on a clock edge while the reset is low. From a random start the output of a reset synchronizer can already be low, so its registers see no falling edge. The processing registers see no clock edge either, because the clock mux holds the processing root still while ``prst_n`` is asserted. Registers behind a closed clock gate (FFT and IFFT pipelines, tag and pending queues, calibration write holding, configuration FIFO words) see none in either domain. Without the step these registers keep their random values through the whole first reset, however long it is, while silicon clears them by level. A later reset in mid-traffic does clear them, because the synchronized resets are high before it.

The specification holds both resets inactive while ``test_mode`` is high. The falling ``srst_n`` clears the sample reset synchronizer at once, so ``sample_rst_n`` falls when ``test_mode`` drops. The clock mux registers have no reset. From the state that the simulator gives them they take the stop on ``pclk_w`` once ``root_stop`` has passed the low resets, and a start from all ones is a stopped mux with the processing clear asserted. The processing crossing reset is cleared by ``process_clear_n`` alone, which ``test_mode`` also holds inactive and which comes from ``process_clear``, a flip-flop on ``pclk_w`` without reset that follows the mux's ``stopped``. From another start the root may pass a few pulses before the stop, and the RTL's assertions check only once their reset has acted. The sample crossing reset follows the processing clear. Either way the synchronizers and every register behind them see a falling reset while the processing root is stopped.

The step changes nothing that silicon or a four-state simulator would do, since a four-state simulator takes a change from X to 0 as a falling edge. A single reset from an unknown state is checked by the four-state reset check in :doc:`checks`, which has no such step. You can see the effect on the RTL by building the bench in Verilator with ``--x-initial unique`` and running it with ``+verilator+rand+reset+2`` and any ``+verilator+seed+N``. Without the step the runs fail on RTL assertions or on beam samples. With it, each register that has a reset holds its reset value at the end of the first reset, and only the SRAM contents and the SRAM read data registers, which have no reset, keep random values. The ``root_stop`` and ``process_clear`` registers, which have no reset either, take the low ``prst_n`` within two ``pclk_w`` edges.

What is not checked
-------------------

- The agreement of the four channels' bins, the frame tag and the other internal signals, which only the RTL's own assertions see. The crossing case of R1 that delays one channel's view of the sample count cannot be made from the ports.
- The cycle in which a coefficient write meets the calibration read of its address, which the ports do not show. The trains of ``coef_collision`` make that meeting happen, and the SRAM wrapper's assertion watches it. The run prints which of the candidate values each frame used. The search under Held write at a reset finds the meeting only through its effect on the table after a reset.
- Scan shift, ``test_mode`` and ``tck``, which belong to the scan shift simulation.
- The pulses of the processing clock root. A fault in the clock mux that only shortens a pulse passes every run of the bench and is caught by the latency and mode switch check.
- Random element samples above half scale and random coefficients above 1.0 against the floating-point reference, and saturation inside the FFT and IFFT stages. Only the vector cases reach these.
- The beam of blocks whose coefficients were never written or were being written while the frame read them.
- Packets between the release of ``prst_n`` alone and the following block 0, which the tile ignores. The bench sends none there.
- Block 0 strobes that come within 8 slots of a reset release. The bench can decide such cases, but its reset runs place their resets so that the strobe comes later. The reset and configuration bench runs them (section Release 4.2).

Surviving mutants
-----------------

In the whole runs of release 4.3 (``runs/2026-12-26-mux-stop.rst``) the draws are the same at both grades. The tile's draw caught 27 of 30 in the full draw and 18 of 20 in control logic, the channel's draw caught 27 of 30 and 18 of 20, and every bar passed. The survivors are 0, 26, 27, 105 and 111 in the tile, and 8, 24, 26, 90 and 112 in the channel, as in release 4.0 (``runs/2026-12-24-release-4.0.rst``). The tile's mutants 23 and 95 of releases 3.0 to 4.2 lay in the clock mux that release 4.3 replaced, and its survivors 26 and 27 lie in the configuration pop and the sample crossing reset. No run of the bench in their draw catches them. Each is answered by a check beside the bench or by the reasoning below, and tile 111 remains open, as does tile 26 at the 150 MHz grade.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Mutant
     - Change
     - Answer
   * - channel 8
     - ``ttd_frame_reader`` line 54: ``u_reader.macro_valid`` is never reset
     - proved equivalent by ``make prove-unreset``, with the reset path that it assumes also proved (Registers without reset)
   * - channel 24, channel 26
     - ``ttd_fft_stage`` line 67 in ``u_fft.u_stage6``: the lower limit test of the difference stuck at 0 (24), and line 66 in ``u_fft.u_stage4``: bit 1 of the ``OUT_MAX`` constant of the sum inverted (26)
     - proved equivalent by ``make check-fft-limits``
   * - channel 90, channel 112, tile 105
     - ``ttd_tag_queue`` line 31: ``pop`` stuck at 0 in the ``kept_valid`` logic (90), inverted in the ``kept_tag`` logic (112), and stuck at 1 in the ``kept_tag`` logic of ``u_channel1.u_tags`` (105)
     - proved by ``make check-tag-queue`` under the channel's frame order (Tag queue)
   * - tile 0
     - ``ttd_cordic_stage`` line 41: ``y_out`` of ``u_channel3.u_rotator.g_vector[7]`` is never reset
     - proved equivalent by ``make prove-unreset`` in the same way (Registers without reset)
   * - tile 23, tile 95
     - ``ttd_clock_mux`` line 37: the acknowledge term of the ``pclk_w`` enable
     - caught by the latency and mode switch check
   * - tile 111
     - ``ttd_fft64`` line 111: ``u_channel2.u_fft.bank_select`` is never reset
     - open, no difference in 11,891 cycles at every counter value (``tests/unit/fft64_reset_tb.sv``). Of the split proof of ``make prove-fft-bank-reset`` the counters and banked stages 2 and 3 are proved, and stage 1 and the transform around the stages end without a verdict (exit 1)

Release 3.0's tile mutant 111 (``held_valid`` without reset) is now caught at both grades by the held write bench, and release 3.0's channel 7 and 113 are not drawn as survivors in release 4.0. The check draws its mutants separately for the tile and for the element channel, which the bench reaches as the tile's channel 0, and it renumbers them when the text of the RTL changes, so the longer table below gives each mutant its release 4.0 number and its earlier ones. A mutant that release 4.0 does not leave as a survivor keeps its last number there.

In the whole runs of release 3.0 (``runs/2026-12-24-release-3.0.rst``) the tile's draw caught 28 of 30 in the full draw and 18 of 20 in control logic at the specification's grade, and 28 of 30 and 17 of 20 at the 150 MHz grade. The channel's draw caught 27 of 30 and 17 of 20 at both grades. The survivors were 0, 23, 95 and 106 in the tile, with 111 also at the 150 MHz grade, and 7, 8, 26, 90, 112 and 113 in the channel.

In the whole run of release 2.0 (``runs/2026-12-24-release-2.0.rst``) the channel's draw caught 26 of 30 in the full draw and 17 of 20 in the control draw. Its survivors were 7, 8, 23 and 25 in the full draw, and 90, 111 and 112 in the control draw, and the tile's were 0, 22, 95 and 106. Up to release 1.1 the channel's draw caught 25 or 26 of 30 and 17 or 18 of 20 in its whole runs, and the check proved none to three of its eight survivors equivalent in a given run on the same inputs.

A plain number is that of the tile's draw. A number marked channel is that of the channel's own draw, in which the instance paths start at ``u_channel0``. Each mutant is drawn in one instance, but the reasoning holds for every instance of the module.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Why the ports do not show it
   * - 105 (105 up to release 1.1, 106 in releases 2.0 and 3.0)
     - ``ttd_tag_queue`` line 31 in ``u_channel1.u_tags``: the condition ``pop`` of the ``kept_tag`` logic is stuck at 1.
     - When a frame start finds one tag queued and no pop, the head takes the tag of entry 1 instead of its own. Entry 1 then always holds the head's tag. A pop leaves both entries with the tag of the remaining frame, and a reset leaves both at 0, which is also the tag of block 0. The oldest frame's first bin leaves the FFT 12 cycles after the next frame start whatever the frame spacing, because the FFT moves only on valid cycles, so a push and a pop never meet in one cycle. The mutant therefore never changes a tag. A probe bound into the queue during all nine runs found the two entries equal at each of the 29 to 92 pushes per run that met one queued tag.
   * - 26
     - ``ttd_tile`` line 365: ``config_ready`` is held at 1 after a coefficient request, so the configuration FIFO pops coefficient writes in consecutive cycles.
     - A channel can hold only one coefficient write that meets the read of its address, so a third write in a row can be lost. That needs three requests queued behind a pause of the processing root. ``make check-coef-backlog`` reverses handovers under a coefficient burst and fails both runs of this mutant at the specification's grade; at the 150 MHz grade it fails one of two, which ``signoff/pending`` lists.
   * - 27
     - ``ttd_clocking`` line 114: ``!cross_hold`` is stuck at 1 in the sample crossing reset's synchronous request.
     - The sample side is then cleared only while ``prst_n`` is low, so a ``prst_n`` pulse that ends before the mux's stop leaves the processing side cleared and the sample side running. No reset of the specification's minimum length ends before the stop. ``make check-reset-bench`` sends shorter pulses, and its clear monitor and its output check both fail on this mutant.
   * - 0
     - ``ttd_cordic_stage`` line 41 in ``u_channel3.u_rotator.g_vector[7].u_stage``: ``y_out`` has no reset.
     - The register loads on every processing edge. Every reset is followed by at least two processing edges before the processing reset is released, because the reset synchronizers need them, and each of these edges loads ``y_out`` from the previous stage, which the reset holds at zero. The register therefore holds its reset value before anything reads it.
   * - 23, 95 up to release 4.2 (21 and 95 up to release 1.1, 22 and 95 in release 2.0)
     - ``ttd_clock_mux`` line 37 in ``u_clocking.u_pclk_mux``: ``!acknowledge_w`` is stuck at 1 (95), or the synchronized acknowledge is read as 0 there (23), in the enable of ``pclk_w``.
     - In a switch from N to W the ``pclk_w`` gate opens while the ``pclk_n`` gate can still be open for two ``pclk_n`` cycles, so the processing root carries both clocks together and can give pulses shorter than 3.75 ns. In a zero-delay simulation the logic only sees a few more processing edges, which the tile takes like any change of processing rate, because frames start from the sample count and the transforms move only on valid cycles. The short pulses are on the tile's own root, which the bench does not reach, so every run, the switch run included, passes with either mutant. The latency and mode switch check in :doc:`checks` times that root and fails with either mutant, with a shortest pulse of 3.455 ns in the ``switch`` run on the RTL at the specification's grade. Both mutants are therefore caught by that check and not by the bench, and they stay survivors of the sign-off draw.
   * - channel 90
     - ``ttd_tag_queue`` line 31 in ``u_tags``: the condition ``pop`` of the ``kept_valid`` logic is stuck at 0.
     - A pop no longer clears the head's valid bit, so both entries stay valid from the second frame start after a reset. The valid bits are read only for a frame's first bin (``frame_first`` and ``bin_live``) and to choose the entry of a push. In the unmutated queue every pop finds two tags and every push after the first finds one, because frame starts continue, one a block, until the next reset, and the oldest frame's first bin leaves the FFT 12 cycles after the next frame start. The head is therefore valid at every pop and each push goes to entry 1 in both designs, and the tags are not touched by the mutant. Entry 1's valid bit is also read by the queue's assertion against a third queued frame, which the mutated netlist does not contain. A probe bound into every tag queue during the nine runs counted, in channel 0, 159 pushes into an empty queue, 648 into a queue of one tag and 646 pops from a queue of two, with no other case and no push in a pop cycle.
   * - channel 112 (111 up to release 1.1, 112 in release 2.0, 113 in release 3.0)
     - ``ttd_tag_queue`` line 31 in ``u_tags``: the condition ``pop`` of the ``kept_tag`` logic is inverted.
     - A pop now leaves both tags in place, and a cycle with a push and no pop first moves entry 1's tag to the head. After a pop, entry 1 holds the tag of the remaining frame, and the next push moves it to the head before that frame's pop, because pushes and pops alternate as described for channel 90. Only the first frame after a reset differs. Its push writes the head directly, and the second push replaces the head with entry 1's reset value of 0. That is the first frame's own tag, because the frame tag of the framing is cleared by the same processing crossing reset as the channel. A wrong tag would need a pop without a push since the last pop, which would mean that frame starts stop without a reset, and the framing starts a frame every block from the free-running sample count. The probe found tag 0 at all 159 pushes into an empty queue.
   * - channel 26 (23 up to release 1.1, 25 in release 2.0), and channel 24, the stage 6 mutant (21 up to release 1.1, 23 in release 2.0)
     - ``ttd_fft_stage`` lines 58 and 59 of the text up to release 1.1, lines 67 and 66 in release 4.0, in ``u_fft.u_stage6`` and ``u_fft.u_stage4``: the test ``scaled < OUT_MIN`` of the difference is stuck at 0 (stage 6), or a bit of the ``OUT_MAX`` constant returned for the sum is inverted (stage 4, channel 26).
     - Stages 3 to 6 take 18-bit operands, halve and keep 18 bits. The sum with its rounding bit lies between -2^18 + 1 and 2^18 - 1, so the halved sum lies between -2^17 and 2^17 - 1 and never reaches either limit. The difference lies between -2^18 + 2 and 2^18, so the halved difference lies between -2^17 + 1 and 2^17 and can only pass the upper limit. Neither branch can be taken. Up to release 1.1 the check's proofs of both stopped at their limit of 8 frames without a verdict in every whole run whose logs were kept (``runs/2026-12-24-channel-mutant-proofs.rst``). In release 3.0 the stage 6 mutant was not among the survivors, and in release 4.0 both survive again as channel 24 and 26. ``make check-fft-limits`` proves both with the equivalence checker.
   * - channel 92 (a whole run before release 1.0, not a survivor in releases 1.0.1, 2.0, 3.0 and 4.0)
     - ``ttd_pending_queue`` line 62 in ``u_page_queue``: ``hit[1]`` stuck at 0 as the condition of ``merged_value[1] = change_value``.
     - The command proved this mutant equivalent in the mutant run of 21:10 UTC on 2026-12-23, and left its proof undecided in the whole run of 22:30 UTC on the same inputs, where it stands as a survivor (``runs/2026-12-23-handoff-views.rst``). No further test was written for a mutant that a finished proof shows to change no output.
   * - channel 112 of release 3.0 (111 in release 2.0)
     - ``ttd_fft_stage`` line 103 in ``u_fft.u_stage1``: bit 2 of ``bank_select`` is inverted.
     - The counter then starts at 4 after a reset and counts on as before, so the banks take their words in another order. Every bank is zero after a reset and is read exactly D pipeline cycles after it was written, whatever bank that is, so no output changes in any cycle. No test can show it, and a proof must match permuted banks (review P2). ``tests/unit/fft_stage_banks_tb.sv`` shows that the banked line equals the shift line. From release 4.0 the stages have no counter of their own, because one counter in ``ttd_fft64`` drives every stage of a transform, and the same kind of change is the tile's mutant 111 below.
   * - channel 7 (up to release 3.0, not a survivor in release 4.0)
     - ``ttd_calibration`` line 117 in ``u_calibration``: ``delayed_im`` has no reset.
     - The two registers load on every processing edge. The first processing edge of a reset loads ``delayed_im[0]`` from the FFT output register, which the reset holds at zero, and the second copies that zero to ``delayed_im[1]``. The probe counted at least two processing edges in each of the 159 channel resets of the nine runs, and exactly two in the shortest, so the registers hold zero when the reset is released, as in mutant 0.
   * - channel 8
     - ``ttd_frame_reader`` line 54 in ``u_reader``: ``macro_valid`` has no reset.
     - The register loads ``read_en`` on every processing edge, and ``read_en`` is held low by the reset. The probe found ``read_en`` low at every processing edge of every reset, so the register is low after the first of the two or more edges.
   * - channel 29 (release 1.0.1, not a survivor in releases 2.0, 3.0 and 4.0)
     - ``ttd_fft_twiddle16`` line 176 in ``u_fft.u_twiddle16_multiply``: ``cosine_select`` has no reset.
     - The register runs on the FFT's pipeline clock, which is gated by the input valid and does not run during a reset, so it keeps its old value. It only selects the product of the stage 4 output that ``product_rr`` and ``product_ir`` capture at the next pipeline edge. At the first pipeline edge after a reset the stage 4 output registers still hold their reset value of zero, so every product is zero whatever the select, and the same edge loads the select from the position. From then on the two designs agree. The probe found both inputs zero at the first pipeline edge after all 159 resets. The mutant is equivalent, although the check did not prove it.
   * - channel 33 (a whole run before release 1.0, not a survivor in releases 1.0.1, 2.0, 3.0 and 4.0)
     - ``ttd_fft_stage`` line 96 in ``u_fft.u_stage1``: ``delay_re`` has no reset.
     - The 32-entry delay line shifts only on valid cycles, so it keeps the data of the frame that the reset interrupted. During positions 0 to 31 of the first frame after the reset, stage 1 sends the old entries on, and from position 32 it combines the frame's own samples 0 to 31, which have replaced them by then. Each butterfly pairs samples by their position from ``in_first``, so the old entries stay in the frame slot before the first frame. That slot leaves the FFT in the 72 valid cycles before the first frame's first bin, while ``out_first`` is held low until the pipeline has filled and the tag queue marks the bins as not live, so the channel's ``bin_valid`` stays low for them. The probe counted 11,448 such bins in channel 0 over the nine runs, none of them live. The reset argument of mutant 0 does not apply here, because the pipeline clock stops during a reset.

Mutant 111 of release 4.0's control draw in the tile (``ttd_fft64`` line 111 in ``u_channel2.u_fft``) removes the reset of ``bank_select``, the one counter that drives the banked delay lines of the transform. The counter then keeps its old value through a reset, and it also steps in a reset while the input valid opens the pipeline clock. A banked line is an exact delay of D pipeline cycles from any counter start value as long as every bank word is zero, and the reset clears every bank word, so the start value only changes which bank takes which word. No output can change.

You can see this with ``tests/unit/fft64_reset_tb.sv``, which ``make check-units`` runs through ``tests/unit/fft_vectors.py --patch tests/cases/fft_bank_select_unreset.patch``. The testbench builds the FFT and a renamed copy with the patch into one model and drives both with the same inputs. Lead-in samples and partial frames set the patched counter to each of its eight values before a reset, and each value is reached at a reset between frames and at one inside a frame. Half of the resets also hold the input valid high for some of their cycles. Every output port is compared in every cycle, in reset too. The same testbench fails with a second patch on top of the mutant, which shows that the comparison can see a wrong bank. ``make check-bad-inputs`` runs both bad inputs.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Exit code
   * - Mutant, 64 resets with seed 1 (every counter value between frames and inside frames)
     - 11,891 cycles and 9,786 valid outputs compared, 0 differences
     - 0
   * - Mutant with the last word of each bank left without reset (``tests/cases/fft_bank_word_unreset.patch``)
     - 4,902 differences
     - 1
   * - Mutant with stage 2 on bits 1 and 0 of the counter (``tests/cases/fft_bank_select_bits.patch``)
     - 7,295 differences
     - 1
   * - Equivalence of the mutant FFT with the original after a reset of two cycles, registers free, with the equivalence checker (the earlier job of ``make prove-fft-bank-reset``)
     - no verdict, the search found no relation between the registers within its 900 s budget (829 s)
     - 2

The proof needs a relation in which the banks are permuted by an offset that each reset can change, and the checker did not find one. ``make prove-fft-bank-reset`` now states that relation and splits the proof into three parts, each by induction with the formal tools (PDR), because the whole transform beside its copy gave no verdict within 10 minutes, with the relation stated either way.

1. The counters (``fft_counters``, ``tests/formal/ttd_fft64_bank_proof.sv`` with ``COUNTERS`` defined) run the whole FFT beside its copy. The copy's frame position and fill count must equal the original's, and the offset between the two bank selects of each banked stage may change only in a step in which the reset is asserted or has just been released.
2. The banked stages (``fft_stage1`` to ``fft_stage3``, ``tests/formal/ttd_fft_stage_banks_proof.sv``) run two instances of a stage with its parameters in the transform, clocked through a clock gate with a free valid, with the same inputs and with selects that are free apart from that offset. The outputs must agree, and bank b of the original must hold what bank b + offset of the copy holds, word for word.
3. The transform (``fft_bank``) gives the copy the original's frame position, fill count and banked stage outputs, which parts 1 and 2 allow, and every output of the transform and every input of the banked stages must agree. The stage outputs are registers, so the argument closes from one cycle to the next.

Each part starts in reset and holds every reset for two edges, as the units above. The clock gates are turned into clock enables for the proofs, the transform's own gate after the banks' gates, which is exact because every enable comes from registers and inputs that change at clock edges. Part 1 also checks that the model's counter steps on valid cycles alone.

.. list-table::
   :header-rows: 1
   :widths: 40 44 16

   * - Part
     - Verdict
     - Run time, exit
   * - Counters
     - proved, a first bin after a counter offset covered
     - 3 s
   * - Stage 1, 32 words in 8 banks
     - no verdict, stopped at the 600 s limit
     - 600 s
   * - Stage 2, 16 words in 8 banks
     - proved, traffic covered
     - 237 s
   * - Stage 3, 8 words in 4 banks
     - proved, traffic covered
     - 34 s
   * - Transform around the stages
     - no verdict, stopped at the 600 s limit
     - 600 s
   * - ``make prove-fft-bank-reset``
     - 3 passed, 2 failed
     - 1,479 s, exit 2
   * - Bad input, stage 2 on bits 1 and 0 of the counter (``fft_bank_select_bits.patch``), counters
     - counterexample, the offset of stage 2 changes
     - 6 s, exit 1
   * - Bad input, the last word of each bank left without reset (``fft_bank_word_unreset.patch``), stage 3
     - counterexample
     - 2 s, exit 1

Stage 1 and the transform around the stages end without a verdict, so the mutant is not proved equivalent and stays open. The simulation above is the evidence that it changes no port value.

Mutant 109 (``ttd_calibration`` line 95 in ``u_channel2.u_calibration``, ``held_valid`` without a reset) survived until the search under Held write at a reset was added. When a reset falls in the cycle in which a write is held, the flag survives the reset while the hold register is cleared, so the first processing edge after it writes zero into address 0 (page 0, bin 0) of the channel. ``coef_collision`` now catches it. The check of page 0 after the last reset finds every beam sample off by the missing bin 0 term of channel 2, about 130 LSB with seed 2, and fails at the first sample of block 0. To repeat the run, use ``mutants/runs/109.log.cmd`` in the output folder of the sign-off command of that run. In release 3.0 the same change is the tile's mutant 111. The locked bench catches it at the specification's periods, while the derived bench of the 150 MHz grade does not, so it survived that grade's draw (``runs/2026-12-24-release-3.0.rst``). In release 4.0 the held write bench catches it at both grades (Survivors of release 3.0, below).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Mutant 109
     - survived (its last run, ``mode_n``, passes)
     - caught by ``coef_collision +seed=2``
   * - Caught in the full draw
     - 28 of 30
     - 28 of 30
   * - Caught in control logic
     - 17 of 20
     - 18 of 20
   * - ``coef_collision`` length
     - 23 us, about 2,000 ``sclk`` cycles
     - 248 us, about 22,000 ``sclk`` cycles
   * - All nine runs on the RTL (``rtl_simulation_s``)
     - 0.87 s
     - 0.77 s and 0.94 s in two sign-off runs

Channel mutant 96 (``ttd_tag_queue`` line 62 in ``u_channel0.u_tags``, ``push`` inverted in the ``entry_tag`` logic) survived until the reset runs named block 1 from inside block 0. With the mutant, a push that finds one tag queued leaves entry 1 unchanged, and the following pop loads entry 1 with the frame tag input, which by then names the next frame. The queue catches up from the third frame on, but the second frame after a reset leaves with the reset value 0 instead of tag 1. A change named for block 1 then stays pending, and block 1 keeps delay 0. Each reset run now sends an all-channel delay change for block 1 in slot 4 of block 0, and fails at the first beam sample of block 1 after its first mid-run reset (slot 1003 in ``reset_p`` and ``reset_s``, slot 1012 in ``reset_both``). The runs are no longer than before, and all nine pass on the unmutated RTL in both simulators. To repeat the run, use ``mutants/runs/96.log.cmd`` in the output folder of the sign-off command of the channel.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Channel mutant 96
     - survived (its last run, ``coef_collision``, passes)
     - caught by ``reset_p +mode=n +seed=3`` in the whole sign-off run of the channel, and by ``reset_s`` and ``reset_both`` when run alone
   * - Caught in the channel's control draw
     - 17 of 20
     - 18 of 20
   * - Caught in the channel's full draw
     - 26 of 30
     - 26 of 30 in the whole run, and 25 of 30 in a shorter run in which the proofs of channel mutants 21 and 23 gave no verdict
   * - All nine runs on the RTL (``rtl_simulation_s``)
     - 0.81 s
     - 0.71 s

Survivors of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~

The whole runs of release 3.0 left seven survivors that this section answers. In the tile's draw they are 0 and 106, and 111 in the draw of the 150 MHz grade only. In the channel's draw they are 7, 8, 90 and 113. Channel 26 and the tile's 23 and 95 are covered by the checks named above, and channel 112 was the bank counter permutation. The numbers below are those of release 3.0. In release 4.0 the tag queue mutants are the channel's 90 and 112 and the tile's 105, the held write bench catches the tile's 111 at both grades, and the channel's 7 is not drawn as a survivor.

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - Mutant
     - Change
     - Answer
     - Result
   * - tile 111 (150 MHz grade)
     - ``ttd_calibration`` line 95 in ``u_channel2``: ``held_valid`` has no reset
     - New bench ``ttd_held_write_tb``, a sign-off extra bench of both tile configurations, and ``make check-held-write``
     - caught in the sign-off's mutant check of ``ttd_tile_150``, and by every seed at both grades
   * - channel 90, channel 113, tile 106
     - ``ttd_tag_queue`` line 31: ``pop`` stuck at 0 in the ``kept_valid`` logic (90), inverted (113) or stuck at 1 (106) in the ``kept_tag`` logic
     - Induction proof of the queue against each changed copy, ``make check-tag-queue``
     - proved, under the assumptions listed below
   * - channel 7, channel 8, tile 0
     - ``delayed_im`` of ``ttd_calibration``, ``macro_valid`` of ``ttd_frame_reader`` and ``y_out`` of ``ttd_cordic_stage`` in ``g_vector[7]`` have no reset
     - Equivalence after reset, channel behind the tile's reset synchronizers (now ``make prove-delayed-im`` for channel 7)
     - open: no verdict within the budget. Channel 8 and tile 0 are proved in release 4.0 by the induction proofs of ``make prove-unreset`` (Registers without reset).

Held write at a processing reset
""""""""""""""""""""""""""""""""

With ``held_valid`` unreset, a ``prst_n`` fall whose stop leaves the root's last edge in the cycle in which a write is held leaves the flag set, because no edge reaches the register between that edge and the release. The hold registers are cleared, so the first processing edge after the reset writes zero into address 0 (page 0, bin 0) of the channel. The interface allows a write in flight to land or be lost, and no other address may change. The ``held_write_resets`` group of ``coef_collision`` finds the held cycle from the beam at the specification's periods, and at the 150 MHz grade none of its 128 resets falls in it with seed 2, so the derived bench passes with the mutant.

``tests/bench/ttd_held_write_tb.sv`` does not search for the held cycle from the beam. It runs pclk_w at the period that the sign-off command passes (``+period_ns``), and ``pclk_n`` and ``sclk`` at 1.5 times that period, in mode W. Every element carries the same DC sample (I = 2000) and the upstream sum is zero, so the beam depends only on the bin 0 coefficient of each channel. The bench loads page 0 with unit coefficients and records the beam. It then sends 432 trains of 24 coefficient writes, each in the block after framing has restarted. A train writes a unit coefficient every two slots (three processing cycles) to the bin that the calibration reads d + 3j cycles into the 72-cycle frame period, so for the right offset d every write of the train meets its read. The bench takes d from 0 to 71 and, for each d, drops ``prst_n`` for 135 ns at six points half a ``pclk_w`` cycle apart, after the data word of the train's 17th write. No train writes bin 0, so an address 0 that a reset clears stays cleared. At the end the beam must equal the recorded value.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - ``held_valid`` without reset
   * - Sign-off mutant check of ``ttd_tile_150`` (``+seed=1``, 6.667 ns, mutant in ``u_channel2`` alone)
     - passes
     - mutant 111 caught: beam I 1500 after the resets against 2000 before
   * - ``make check-held-write``, grade 150, seeds 1 to 3
     - BENCH PASS, exit 0
     - BENCH FAIL in every seed (beam 0, the patch removes the reset in all four channels), exit 0 of the target
   * - ``make check-held-write CHECK_GRADE=133``, seeds 1 to 3
     - BENCH PASS
     - BENCH FAIL in every seed
   * - Length of one run
     - 839 us, about 84,000 ``sclk`` cycles at the 150 MHz grade, 1.5 to 2.8 s of wall time, after a 15 s build
     -

The mutant check of ``ttd_tile_150`` with the extra bench caught 28 of 30 in the full draw and 18 of 20 in control logic, against 17 of 20 before. The bench is listed in the tile's common sign-off settings, so it also runs in the configuration at the specification's periods. Like every extra bench it counts for coverage and mutants, and not at a release. The mutant of the target is ``tests/cases/held_valid_unreset.patch``. To repeat the sign-off's run, use ``mutants/runs/111.log.cmd`` in the output folder of the sign-off command.

Tag queue
"""""""""

The three tag queue mutants change which tag the head takes in cycles that the channel's frame order never produces. ``scripts/prove_tag_queue.sh`` proves each patched queue against the original by induction (depth 24) with the formal tools, in ``tests/formal/ttd_tag_queue_proof.sv``. The proof compares ``bin_live`` and ``frame_first`` in every cycle and ``frame_tag`` in every cycle in which ``frame_first`` is high, because the channel reads ``frame_tag`` only in the pending queues, through ``frame_first``. It assumes the following, and the proof says nothing beyond them:

- The run starts in reset. ``rst_n`` and the inputs change only at clock edges, as the outputs of registers do.
- The first frame start after each reset carries tag 0. The framing's tag is cleared by the same processing crossing reset as the channel, and block 0 is the first block after every reset.
- A frame start never falls in a cycle with a frame's first bin, a first bin always finds two frames queued, and a frame start always finds fewer than two. These are the frame order facts that the probe counted in every run (159 pushes into an empty queue, 648 into a queue of one and 646 pops from a queue of two, in channel 0). They follow from the FFT, which moves only on valid cycles, so the first bin of a frame leaves 12 cycles after the next frame start, and from the framing, which starts a frame every block until the next reset.
- ``scan_en`` is low, and the clock gate is written as the enable ``push | pop`` that it is then. The simulation check against a third queued frame is left out, as the mutant check leaves it out.

A cover statement reaches a third pop after a reset with a non-zero tag, so the assumptions leave traffic. A patch that keeps the head's tag on a pop (``tests/cases/tag_pop_tag_stuck0.patch``) fails the proof, and ``make check-bad-inputs`` runs it.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Patch
     - Result
   * - channel 90
     - ``tag_pop_valid_stuck0.patch``
     - proved and covered in 1 s
   * - channel 113
     - ``tag_pop_tag_inverted.patch``
     - proved and covered in under 1 s
   * - tile 106
     - ``tag_pop_tag_stuck1.patch``
     - proved and covered in 1 s
   * - bad input
     - ``tag_pop_tag_stuck0.patch``
     - fails at step 5, exit 1

The assumption on the frame order is not proved from the ports. It rests on the reasoning of the table above and on the probe, so these three mutants are equivalent under that assumption, and not proved equivalent at the channel's or the tile's ports.

Registers without reset
"""""""""""""""""""""""

``macro_valid``, ``y_out`` and ``delayed_im`` load on every processing edge from registers that the reset holds at zero, so each holds its reset value once enough processing edges have found the channel in reset. ``macro_valid`` and ``y_out`` need one such edge and ``delayed_im`` needs two. During a ``prst_n`` reset the processing root stops, so the number of edges depends on the tile's clocking. ``make prove-unreset`` (``scripts/prove_unreset.sh``) proves channel 8 and tile 0 in two parts, each by induction with the formal tools (PDR), so that no assumption of the unit proofs is left unproved.

1. The reset path (``tests/formal/ttd_reset_path_proof.sv``) runs the tile's clocking block, with its clock mux, test clock muxes, ``process_clear`` and reset synchronizers, and the channel's reset stage. ``pclk_w``, ``pclk_n``, ``sclk``, ``mode_sel``, ``prst_n`` and ``srst_n`` are free at every step of the global clock, ``test_mode`` is low, ``tck`` is still and every register starts free. The run starts with ``prst_n`` asserted, as at power-up. The proof asks that the channel's processing reset is low at three or more rising edges of the processing root before every release, and a cover statement reaches a release after exactly three. Either reset stops the root before the processing domain is cleared, and the root restarts only after the release, so the two synchronizer stages and the channel's reset stage take three edges. The harness holds ``prst_n`` low for at least four ``pclk_w`` edges once it falls, far less than the specification's minimum of 135 ns: without that, a ``prst_n`` pulse with no ``pclk_w`` edge in it never passes ``process_clear`` and leaves the processing side out of reset, which a reset of the specified length cannot do. The units below need two edges, which the bound covers.
2. The units (``tests/formal/ttd_frame_reader_proof.sv`` and ``ttd_rotator_proof.sv``) each run the unit beside a copy with the mutant patch and new module names. One step is one edge of the processing root. Every input is free in every step and shared by both copies, every register starts free, the reset is asserted in the first step, and every reset spans at least two edges, which the first part's bound of three covers. Every output must agree in every step, the reset included. The invariant of the induction is that the two copies hold the same state, apart from the unreset register in the first step of a reset. The rotator's proof states it for stage 7 and the registers after it, because the earlier stages are merged as described below. The frame reader's read data is shared because both copies give the overlap buffer the same read enable and address, which the proof compares.

The units' inputs come from registers on the same root, the overlap buffer's read port included, so they change only at its edges. An asynchronous assertion of the reset between two edges clears the same registers as an assertion at the next edge, so one step per edge loses no case. The proof merges the registers that both copies drive alike from the same signals, which in the rotator are all registers before stage 7. The script first checks that every register of the original has a reset, and each run starts in reset, so the start values of merged registers are never seen. The RTL's own simulation check against a frame start during a frame read is dropped from both copies of the frame reader, so frame starts come at any time. A cover statement reaches the first sample of a frame, or a rotated bin with both parts non-zero, so the assumptions leave traffic.

.. list-table::
   :header-rows: 1
   :widths: 18 40 26 16

   * - Mutant
     - Proof
     - Verdict
     - Run time, exit
   * - channel 8, tile 0
     - Reset path, two edges at least before every release of the channel's processing reset
     - proved, release after exactly two edges covered
     - 1 s
   * - channel 8
     - ``ttd_frame_reader`` against the copy without the reset of ``macro_valid``
     - proved equivalent, traffic covered
     - 1 s
   * - tile 0
     - ``ttd_rotator`` against the copy whose ``g_vector[7]`` has ``y_out`` without reset
     - proved equivalent, traffic covered
     - 10 s
   * - all three
     - ``make prove-unreset``
     - 3 passed, 0 failed
     - 13 s, exit 0

Each proof fails on a bad input, and ``make check-bad-inputs`` runs all three:

.. list-table::
   :header-rows: 1
   :widths: 40 44 16

   * - Bad input
     - Result
     - Run time, exit
   * - Channel reset stage bypassed (``tests/cases/reset_stage_bypassed.patch``), reset path proof
     - counterexample, a release after two edges
     - 2 s, exit 1
   * - ``macro_valid`` also held while the reset is asserted (``tests/cases/macro_valid_held.patch`` on top of the mutant)
     - counterexample
     - 1 s, exit 1
   * - ``y_out`` without reset in every CORDIC stage (``tests/cases/cordic_y_out_unreset_all.patch`` on top of the mutant)
     - counterexample, because a chain of stages without reset needs one edge a stage
     - 8 s, exit 1

The equivalence checker's jobs below came before these proofs. They put the whole channel behind the four reset synchronizers of the tile's clocking, compare each patched copy with the original after a reset, with every register free at power-up, scan off, no edge counted in the cycle in which a clear ends and every other input free, and they gave no verdict for channel 8 and tile 0. The job of channel 7 now runs as ``make prove-delayed-im``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Job
     - Verdict
   * - channel 7
     - bare channel, ``prst_n`` free
     - NOT-EQUIVALENT at ``bin_i[2]`` in frame 270, with ``delayed_im[1]`` as the suspect. With ``prst_n`` as a free input, a reset pulse may end at a ``pclk`` edge that counts, which leaves the channel one edge short of the two that ``delayed_im`` needs. This run counted an edge in the cycle in which a clear ends, and the tile's synchronizer gives the channel no such pulse.
   * - channel 7
     - behind the synchronizers
     - INCONCLUSIVE after 687 s, exit 2
   * - channel 8
     - behind the synchronizers
     - INCONCLUSIVE after 281 s, exit 2, now proved as above
   * - tile 0
     - behind the synchronizers, ``y_out`` unreset in ``g_vector[7]`` alone
     - INCONCLUSIVE after 353 s, exit 2, now proved as above

Channel 7 is not a survivor of release 4.0 and has no unit proof. The reset path's bound of two edges is what ``delayed_im`` needs, but a proof of ``ttd_calibration`` against its copy would also have to hold the coefficient table of both copies equal, which it does not reset. The patch of tile 0 removes the reset in the stage with ``FIRST`` = 13 alone, which is ``g_vector[7]``.

Release 1.1
-----------

In release 1.1 a delay packet whose value lies above 4096 sets the delay to 4096 at its named block, in the channels that it addresses, where release 1.0.1 ignored it. Such a packet is otherwise a delay packet like any other, so it replaces a pending entry for the same block, takes a free entry or is dropped by a full queue, and it still needs hop 0 and an ``ahead`` of 1 or more. The release was a metal-only ECO, so on its own commit the bench and unit test changes were patches applied to a copy of the sources. From release 2.0 they are part of ``tb/`` and ``tests/unit/``, and ``tb/`` equals the locked copy.

The bench's queue model clamps the value to 4096 before the change enters the pending queue, and it counts every channel change that it clamps. The ``packets`` run keeps all of its 1.0.1 traffic. Its two all-channel delays of 4097 and 8191 for block 20, which release 1.0.1 ignored, now replace the pending entries of that block, so every channel runs block 20 at 4096 and channel 3 loses the 0 that its channel packet had set. The run then goes on for 24 more blocks with the cases below. Each delay from 4096 up follows a delay in range, so a tile that ignores it keeps a delay that the beam check can tell from 4096.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Blocks
     - Packets
     - Delay that the beam must show
   * - 34
     - All channels 1800, sent in block 33 with ``ahead`` 1.
     - 1800 in every channel.
   * - 35 to 38
     - Channel c alone gets 4096, 4097, 6000 and 8191 for c = 0 to 3, all sent in block 33 with ``ahead`` 2 + c.
     - 4096 in channels 0 to c, 1800 in the others.
   * - 41 to 44
     - All channels 2500 for block 41, then 4096 for block 43, sent in block 41 with ``ahead`` 2.
     - 2500 in blocks 41 and 42, 4096 in blocks 43 and 44.
   * - 45 to 48
     - The same with 900 and 4097.
     - 900, then 4096.
   * - 49 to 52
     - The same with 3300 and 6000. Block 49 also carries an all-channel 8191 with hop 3 and an all-channel 6000 with ``ahead`` 0.
     - 3300, then 4096. The hop 3 header is forwarded with hop 2, and neither header changes a delay.
   * - 53 to 56
     - The same with 100 and 8191, then a channel 3 delay of 0 for block 55, sent after the all-channel packet.
     - 100, then 4096 in channels 0 to 2 and 0 in channel 3, because the later packet wins.

The run fails unless the queue model has clamped exactly 23 channel changes (eight at block 20, three in blocks 35 to 38 and twelve in blocks 43 to 56) and dropped the five that the 1.0.1 traffic plans. It now lasts 34 us, about 3,000 ``sclk`` cycles, against 21 us before.

The vector cases were written afresh from the release 1.1 model, and ``tests/cases/`` holds them since release 2.0. The ``workload`` case sends an all-channel delay of 5000 for block 23 after two changes in range for the same block, and the model now runs block 23 at 4096 in every channel. Its expected output changes in the 48 slots of block 23, and the exact comparison checks them in the ``workload``, ``mode_n`` and ``switch`` runs. The ``impulse`` and ``fft_saturation`` cases do not change.

``packet_parser_test`` now expects a delay request of 4096 for the header of 4097 among its limits. A new group sends 4096, 4097, 6000 and 8191 to one channel each (3 down to 0) and to all channels, and checks after each header that exactly one request with 4096 leaves the parser. A last group checks that 4095 passes unchanged, that 8191 with ``ahead`` 0 and 6000 with hop 2 give no request, and that 8191 for channel 2 is clamped.

Running the release 1.1 tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Since release 2.0 the release 1.1 bench, model and unit tests are part of the sources, and you run them as described under Running the bench, with ``+test=packets +seed=1``, and with ``make check-units``. On release 1.1's own commit they ran in a patched copy of the sources, where a check also saw the ``packets`` run fail on the release 1.0.1 RTL.

Both tests were run in Verilator and in the four-state simulator, on the RTL of release 1.0.1 and on the patched RTL. The 1.0.1 RTL fails every run that meets a delay above 4096, which is the bad input of the new checks:

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Run
     - 1.0.1 RTL
     - 1.1 RTL
   * - ``packets +seed=1``
     - BENCH FAIL, first error at the first beam sample of block 20 (slot 1061), 858 errors in blocks 20 to 26, 36 to 40, 47 and 48, 51 and 52, and 55 and 56
     - BENCH PASS, 2,157 beam samples checked in 56 blocks, largest error 4.14 LSB
   * - ``workload``, ``mode_n``, ``switch``
     - BENCH FAIL at ``workload`` line 1111, the first slot of block 23, with 48 errors each
     - BENCH PASS
   * - the other five runs
     - BENCH PASS
     - BENCH PASS
   * - ``packet_parser_test``
     - FAIL with 10 errors, because none of the eight headers from 4097 up gives a request
     - PASS, 30 requests checked

Blocks 35, 43 and 44 pass on the 1.0.1 RTL, as they must, because 4096 lies in range. The Verilator build of the bench takes about 15 s with four jobs, and all nine runs about 1.3 s together. The nine runs take about 11 s in the four-state simulator, compilation included, and ``tests/unit/run_top.sh`` takes about 25 s for its 18 tests. The sign-off command runs the release 1.1 bench on the resynthesized netlist and on the changed layout's netlist in its gate-level check, which passed (``runs/2026-12-24-release-1.1.rst``).

Release 4.1
-----------

``tests/bench/ttd_row_header_tb.sv`` checks the row header against vectors that ``model/gen_row_cases.py`` writes from the model into ``tests/cases`` (``row_headers``, ``row_reset``, ``row_series_a`` and ``row_series_b``, each with an ``.info`` file that lists what it exercises). ``+case=row_headers`` and ``+case=row_reset`` run one tile, and in ``row_reset`` bit 167 of the stimulus word holds ``prst_n`` low. ``+case=row_series`` runs two tiles, the cascade output of the first driving the cascade input of the second, and compares both with the model run twice in series. The generator refuses a case in which a header would leave the beam unchanged whether the tile acted on it or not, and one that a tile without row headers passes, so every run fails on the release 4.0.1 RTL. ``make check-row-bench`` runs the four runs in Verilator and in the simulator on ``rtl/``, where they must pass, and on the release 4.0.1 RTL taken from its commit, where they must fail. ``make check-row-series-netlist`` runs ``row_series`` with the tile netlist in ``ROW_NETLIST`` upstream of the RTL.

Release 4.2
-----------

``tests/bench/ttd_reset_config_tb.sv`` checks the configuration path and the reset release of release 4.2 at the tile's ports. It drives the tile as the locked bench does, power-up step included, with ``pclk_w`` at the period of ``+period_ns``, ``pclk_n`` at 1.5 times it and ``sclk`` at 1.5 or 2.25 times it, each at a random phase. It replays vector cases that ``tests/cases/gen_reset_cases.py`` writes from the model (``config_burst``, ``config_burst_switch`` and ``reset_release``, each with an ``.info`` file), and compares every output slot with them. Beside the ports it samples the ``cfg_*`` ports of each channel on its processing clock and checks that every delay and page change of the case arrives there once, in packet order, with its block and value. ``tests/bench/ttd_clear_monitor.sv``, bound into the clocking block, fails a run when ``process_clear_n`` changes within one ``pclk_w`` period of a rising edge of the processing root, and counts the ``pclk_w`` edges from each reset fall to the root's last edge and to the clear. The bench runs both processing clocks under ``test_mode`` for 40 ``pclk_w`` cycles and checks that the mux reports ``stopped`` before it drops ``test_mode``. With ``+pulse_min`` and ``+pulse_max`` the ``release`` case lowers ``prst_n`` for pulses shorter than the specification's minimum and than the mux's stop, and fails unless every pulse ends before its processing clear, every clear puts the sample side and the beam into reset, and every valid word is the expected one. These runs catch survivor 27 of the tile's draw, ``cross_hold`` ignored by the sample crossing reset, which leaves the beam off after such a pulse.

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Plusargs
     - What it checks
     - Covers
   * - ``+case=burst`` (``+mode=w`` or ``n``, ``+repeats=N``)
     - ``config_burst``: 32 delay and page headers with hop 0 in consecutive slots, for every channel and field and for two blocks ten blocks ahead, twice in the same order, so that the last 16 are each the last change for their channel, field and block. Each repeat after the first follows a reset of both sides that moves every clock to a new random phase.
     - the FIFO's pop rate, the later packet wins
   * - ``+case=burst_switch``
     - ``config_burst_switch`` in mode N: 16 such headers, with ``mode_sel`` lowered in the slot after the tenth and ``sclk`` at its mode W rate from the next edge.
     - the FIFO across a switch from N to W
   * - ``+case=release +reset=p``, ``s`` or ``both`` (``+first``, ``+last``, ``+phases``, ``+mode``)
     - ``reset_release``, a broadband beam with no upstream sum, replayed while the reset is released k ``sclk`` edges before a block start, for k from ``+first`` to ``+last`` and at ``+phases`` places in the slot, each reset 135 to 155 ns long. From the outputs it decides whether the beam took the block start as block 0, with the samples of ``reset_release.restart.hex``, or missed it, and after ``srst_n`` whether ``casc_out_blk`` marked it. The beam must never start at a block start that ``casc_out_blk`` leaves out, and words sent before the release must never appear.
     - the release windows, block 0 with its own samples, R42-4

The ``release`` case fails a run when the beam is still on at the 5th ``sclk`` edge after a ``prst_n`` fall, when the first cascade word after ``srst_n`` is taken after the 4th edge, or when a block start from the 8th edge on is missed, which are the windows of the locked bench (section Timing windows). ``+drop_limit``, ``+take_limit`` and ``+taken_from`` narrow them, so that each check can be seen to fail. Each run prints the figures that it measured. With 24 seeds of four phases at each offset of 1 to 12 edges, at both grades and in both modes, every run on the release 4.2 RTL passed and gave these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sclk`` edge after the fall or release
   * - First block start that the beam takes after ``prst_n`` alone
     - 3rd (missed up to the 2nd)
   * - First block start that the beam takes after ``srst_n`` alone or both
     - 5th (missed up to the 4th)
   * - Strobes that the block counter misses after ``srst_n``
     - 1st and 2nd
   * - First cascade word taken after ``srst_n``
     - 3rd, and ``casc_out_valid`` first rises 164 edges later
   * - East port registers without beam after a ``prst_n`` fall
     - from the 3rd, and every beam sample before it was written before the fall

Each figure is one edge later when a synchronizer's input meets its clock edge, so the windows of the interface hold with margin. Over 40 falls a run at random phases, the clear monitor counts the root's last edge at the 3rd ``pclk_w`` edge after a reset falls in mode W and at the 6th or 7th in mode N, and the processing clear at the 5th and at the 10th or 11th. After the release the clear is withdrawn at the 5th ``pclk_w`` edge and the root's first pulse is the 6th, in both modes, as in release 4.2. Every ``burst``, ``burst_switch`` and near ``release`` run fails on the release 4.1 RTL, with FIFO overflow and lost changes, or block 0 taken with a zeroed sample. ``make check-reset-bench`` runs these runs and the narrowed windows (:doc:`checks`, section Reset and configuration bench), and the tile's sign-off configurations run five of its runs as an extra bench beside the locked one.

The reversed mux handover of R42-1 needs a fall of ``mode_sel`` within a few ns of the end of the hold count, which a tile bench cannot aim at from its ports. ``tests/unit/config_fifo_reversal_tb.sv`` runs it on the clock mux and the FIFO alone (``make check-fifo-reversal``).

The output deadline margin is measured by ``scripts/measure_output_margin.sh`` on a copy of the locked bench (:doc:`checks`, section Output deadline margin), and release 4.2 extends its orderings. Beside the 48 orderings of the release 3.0 review it now runs bursts of three or five changes of ``mode_sel`` 5 to 100 ns apart, bursts of four switches of 40 to 200 ns, chains of holds of 128 to 140 ``pclk_w`` cycles, returns from mode N aimed at a slot of the block, and single switches whose fall reverses a handover that has just started, aimed at slots 19 to 21. Each burst repeats from block 8 on while the vectors last, and every other seed starts ``pclk_n`` at a random phase (``+free_phase``). The probe now records a read before its write as a negative margin. On the release 4.1 RTL the bursts overrun the output buffer. The aimed reversal leaves the least margin, and the specification (section Release 3.0) gives every class. The probe also finds the pclk_w edge at which each reversed handover started, and the check fails unless the aimed falls reach that edge, so that the sweep covers the worst case.
