Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second time later by reading the plan against the requirements. Each finding below was worked through with a concrete case, and the plan or the specification was changed where the case held. The last column names the test or run that covers the finding. The checks named there are described in :doc:`checks` and the bench runs in :doc:`verification`.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Each channel started its frame from its own synchronized write count. With ``sclk`` asynchronous and 0.8 ns of ``sclk`` skew, one channel can see the count step a cycle before another, and the bin sum then adds bin m of three channels to bin m - 1 of the fourth.
     - high
     - The frame start is decided once in the top from one synchronized count, and one register each of ``frame_start`` and ``frame_tag`` reaches all four channels in the same cycle.
     - The RTL assertion in the bin sum that the four channels' ``bin_valid`` and ``bin_index`` agree, active in every bench run.
   * - R2
     - During a mode switch ``pclk_w`` runs against ``sclk`` at 59.26 MHz (ratio 2.25). A frame that started at 9 new samples reads sample j at about 37 + j cycles while it is written at 2.25 j, so from j = 28 it reads stale ring slots.
     - high
     - A frame starts at 20 new samples, so sample 47 is read after it is written at ratio 2.25 too. The top asserts on a read that passes the write count.
     - Bench run ``switch`` (2.5 blocks at ratio 2.25 each way), and the same run on the routed netlist by the latency and mode switch check.
   * - R3
     - Block B's bins reach calibration about 60 ``sclk`` after B's strobe. A change for B and another for B + 1 are pending together, so a single store loses one, and applying after the strobe hits block B - 1.
     - medium
     - The tag travels with its frame, each field has a pending queue of two entries per channel, and a change applies where the frame's tag equals the named block.
     - Bench run ``packets`` and the exact ``workload`` vectors (two changes pending).
   * - R4
     - The cascade delay put a 32-bit word and three flags into one 256x32 SRAM.
     - medium
     - The output strobe is regenerated from the block counter, and valid and the packet flag travel in a flip-flop delay line of L stages.
     - Bench checks of packet forwarding and strobe position at exactly L, and the top's cell count at first synthesis.
   * - R5
     - ``srst_n`` asserted mid-block at write count 150 moves six Gray bits at once, and the processing side can catch a mix of old and new bits and read stale data.
     - high
     - Every crossing is reset as a whole, both sides held while either reset is asserted, each released through its own synchronizer, and framing restarts at the next strobe.
     - Bench runs ``reset_p``, ``reset_s`` and ``reset_both``, and the four-state reset check on the RTL and the routed netlist.
   * - R6
     - A coefficient write can reach the SRAM in the cycle in which calibration reads the same address, and the macro returns an undefined word while the kit model returns the old one.
     - medium
     - A write to the address read in that cycle is held for one cycle.
     - The SRAM wrapper's assertion against a same-address read and write, and bench run ``coef_collision``.
   * - R7
     - The clock mux's registers are clocked ahead of the test muxes, so in shift they get no ``tck``. As scan flip-flops they would break their chain, and as endpoints they would be unclocked.
     - medium
     - They are plain flip-flops outside every chain, and the shift constraints keep ``pclk_w`` and ``pclk_n`` defined up to the test muxes.
     - ``signoff run --early`` in mode shift, and the scan shift check through all 20 chains of the routed netlists.
   * - R8
     - A spine of 2650 x 224 um would hold the top's cells and two SRAMs at about 83%.
     - high
     - The IFFT and bin sum move to a 205 um east column, and each region is sized at 52%.
     - The top's first placement and the floorplan check script, per region.
   * - R9
     - A tree that uses the 0.8 ns ``sclk`` skew budget between the west input registers and the east output registers fails the sign-off rule that port registers lie within 300 ps of their mean arrival.
     - medium
     - The port registers of each clock are balanced as one group within 300 ps at every level and corner. The 0.8 ns limit stays for the flat tile.
     - The sign-off clocks check at each level, and the clock check over the flat tile.
   * - R10
     - The plan gave the delay range as the reason for N = 64. Length 32 still gives an overlap of 16.
     - medium
     - The specification gives the three real bounds (throughput, latency, table size) and keeps N = 64.
     - The cell count at first synthesis, in the run records.
   * - R11
     - The sign-off limits asked the testbench for the shortest pulse of the processing clock in a W to N to W switch. The processing root is the output of the clock mux inside the tile and reaches no port, and a sign-off testbench may not reach inside the design, so no testbench run can give the figure. Clock mux mutants 21 and 95 (23 and 95 in the tile's draw of release 3.0), which give pulses of 3.455 ns, pass every testbench run.
     - medium
     - The goal is taken out of the tile's limits. The own latency and mode switch check times the tile's own root in zero-delay simulations of the RTL and of the synthesized and routed netlists, and judges the shortest pulse against 3.75 ns.
     - ``make check-latency``, which fails on both clock mux mutants (its bad inputs in ``make check-bad-inputs``).
   * - S1
     - After a reset the ring is written from address 0, and the first frame reads samples 0 to 15 from addresses 240 to 255, which hold power-up data or samples from before the reset. With a delay of 16 samples these words become the first 16 outputs.
     - high
     - The first frame after a reset forces samples 0 to 15 to zero at the FFT input.
     - Bench reset runs compare the beam of block 0 after a reset in mid-traffic, when the ring holds old samples. Gate-level runs start from random memory contents.
   * - S2
     - A change for nine blocks ahead and then one for four blocks ahead both fit a two-entry queue, but a first-in first-out queue compares only its head, so the second change is missed and applied 256 blocks late. Two changes for one block have no defined order.
     - medium
     - Every valid entry is compared with the frame's tag. A change for a block that already has an entry replaces it, so the later packet wins.
     - Bench run ``packets`` (reversed order and equal blocks) and the ``workload`` vectors.
   * - S3
     - With only ``prst_n`` asserted, the sample side of a crossing is cleared asynchronously at an arbitrary time relative to ``sclk`` while the cascade output register, not in reset, samples its changing output.
     - medium
     - A side whose own reset is inactive enters the crossing reset through a synchronizer in its own clock, as well as leaving it.
     - Bench run ``reset_p`` (cascade passthrough under ``prst_n`` alone) and the sign-off crossings check of the reset synchronizers.
   * - S4
     - In shift, ``tck`` reaches a channel over separate ``sclk`` and ``pclk`` trees. A chain that passes from an ``sclk`` register to a ``pclk`` register can lose a bit when the two trees differ by more than the scan path delay.
     - medium
     - No chain mixes ``sclk`` and ``pclk`` registers, at either level, so no chain crosses between the trees.
     - The floorplan check (each chain on one clock root), and flat timing of mode shift across both levels at the slow and fast corners.

Release 2.0
-----------

The plan of release 2.0 (specification, section Release 2.0) was reviewed by a reviewer who had no part in it, with the requirements and the plan, against six cases: scan shift and capture through the gated banks, a reset of each domain alone in mid-block, a W to N to W switch in mid-stream, the 16 old samples of the overlap with idle cycles and any frame position against the bank counter, fast-corner hold on the new gated clocks, and skew and insertion delay through one more gate level. The reviewer ran the banked FFT and IFFT beside copies with shift lines for six seeds of about 60,000 cycles each, with gaps, early frame starts and 14 to 27 asynchronous resets a seed, and found no difference, and read hold, skew and insertion delay on a trial layout. All six cases hold. The faults found are these.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The FFT limit check, which stands in for the channel's mutant row, patches the stage at the line that read the last word of the shift line. That line is gone, so all three patches fail to apply, and the check's stage wrapper lacks the new ``scan_en`` port.
     - medium
     - The three patches are written again against the new stage, and the wrapper ties ``scan_en`` low.
     - ``make check-fft-limits`` (both mutants equivalent), and its bad input in ``make check-bad-inputs``.
   * - P2
     - Three changes of a bank counter (reset value 1, reset lost, bit 1 of the increment inverted) only permute the banks, so no output changes, yet a proof must match permuted banks. The equivalence checker gave no answer on one stage after 211 s. Such mutants can stay survivors of the sign-off's draw.
     - medium
     - None in release 2.0. From release 4.0 the banked stages of each transform share one counter, which removes five flip-flops in each transform and the sites of the other two counters. The shared counter keeps sites that only permute the banks (its reset value, a lost reset, and bit 1 or 2 of the register or of its sum inverted), so the mutant draw of the whole run is still read for such survivors, and any is listed.
     - The equivalence checker proves each transform with the shared counter alone (commit ``8d5c04f``) equal to its release 3.0 RTL. With the three-product multiply as well it gives no answer, and review finding Q4 covers the release 4.0 transforms. ``tests/unit/fft_stage_banks_tb.sv`` drives its three banked lines from one counter, and ``tests/unit/fft64_tb.sv`` fails with stage 2 on the low two bits alone (``tests/cases/fft_bank_select_bits.patch``). The whole sign-off run of the channel (mutants).
   * - P3
     - The plan claims the function of release 1.1 cycle for cycle, but no check compared a banked line with a shift line. The bench compares only with the model.
     - medium
     - A unit test runs each banked depth beside a shift line of the same depth under one gated clock, with idle cycles, random controls and resets, and compares every output in every cycle.
     - ``tests/unit/fft_stage_banks_tb.sv`` in ``make check-units``. Reading the next bank (``tests/cases/fft_bank_read_next.patch``) makes it fail.
   * - P4
     - The estimate gave the IFFT's banked lines as 21 and 22 bits a part. They are 20, 19 and 18 bits (2,080 flip-flops). The trial layout also read the bank flip-flops at 2.90 mW, not 1.87 mW.
     - low
     - The widths and the tile's estimate (10.5 to 11.5 mW saved) are corrected.
     - Sign-off power of both levels (record of release 2.0).
   * - P5
     - With the outline frozen, the starting utilization is 52.5% in a channel and 53.5% in the tile's column, against the specification's 52%.
     - low
     - The specification states the deviation and its cause. The floorplan check's tolerance of 4 points is the project's own.
     - ``make check-floorplan``.
   * - P6
     - The plan said that the bank multiplexer lies off the channel's worst path. The channel's worst sign-off setup slack fell from 0.782 to 0.609 ns, and the worst path moved into the FFT (stage 2 output into the W64 twiddle multiply).
     - low
     - The specification gives the new worst path. The worst path through a bank multiplexer has 0.815 ns of slack.
     - Sign-off slack of the channel.

Release 3.0
-----------

The plan of release 3.0 (specification, section Release 3.0) was reviewed by a reviewer who had no part in it, with the requirements and the plan, against eight cases at the 150 MHz grade: a W to N to W switch in mid-stream with its shortest pulse and margin, a reset of each domain in mid-block and at the minimum length with the new channel reset stage, a configuration packet at its named block across the stage, the 16 old samples of the overlap, every crossing bound at the new periods, fast-corner removal and scan shift at the stage, IR drop, and the area figures. The reviewer ran the RTL with the derived bench and with orderings of its own (236 switch runs, reset probes in every reset run at four seeds), and read the timing of a trial layout of the grade. The shortest pulse is a whole phase of one input clock (3.333 ns at the grade), every reset and packet case holds, every bound meets its reason at both grades, removal at the stage has +0.346 ns at the fast corner, and IR drop and area agree with the plan. The faults found are these.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The bench's ``switch`` run never puts a handover against the mode W ``sclk``, so the plan's margin through the switch (70.05 ns at 150 MHz) equals plain mode W. Orderings that the specification allows give 41.3 ns (``sclk`` raised in the slot after ``mode_sel`` falls) and 38.3 ns (``mode_sel`` reversed 10 to 25 ns after it rises) at 150 MHz, and 45.5 ns at the specification's grade, against 79.2 ns from the run.
     - medium
     - The specification gives the least margins of these orderings beside the run's. ``scripts/measure_output_margin.sh`` adds the two orderings to its copy of the bench (``scripts/grade_bench.py --orderings``) and runs the switch 48 times with them at each grade: least 38.30 ns at 150 MHz and 45.46 ns at the specification's grade, every run passing.
     - ``scripts/measure_output_margin.sh 150`` and ``133``.
   * - G2
     - The plan's least needed margin (60.0 ns from three cycles of each clock and one ``sclk`` period) does not follow the clock mux: a reversal inside a handover costs 60.0 ns of ``pclk_w`` progress, and the four handshake crossings may each add up to their 5 ns bound, which an RTL simulation does not show.
     - low
     - The specification gives the need as the margin that the worst ordering must leave, at least 4 x 5 = 20 ns at either grade. At 150 MHz that is the same as 31.6 ns used in the review's runs plus 20 ns, about 52 ns of the 69.92 ns that mode W leaves. The measured 38.30 and 45.46 ns leave 18.3 and 25.5 ns beyond it.
     - The review's runs, and the sign-off's timing of the four bounds.
   * - G3
     - The 150 MHz configurations include the locked limits, whose longest ``set_max_delay`` is 7.5 ns, above the grade's 6.667 ns ``pclk_w`` period, so a bound left at 7.5 ns would pass the sign-off at the new grade. The configuration cannot tighten that limit.
     - low
     - The hand-off check reads every bound of the grade's constraints and fails on one above the grade's ``pclk_w`` period.
     - ``make check-handoff CHECK_GRADE=150``, and its bad input (every tile bound set to 8 ns) in ``make check-bad-inputs``.

The reviewer also found a wording slip: the earliest ``frame_start`` reaches a channel two cycles after it has left reset, not one. The specification says so now.

Release 4.0
-----------

The plan of release 4.0 (specification, section Release 4.0) was reviewed by a reviewer who had no part in it, with the requirements, the plan, its RTL and the trial layouts of the 150 MHz grade, which became the release layouts. The reviewer worked the three-product form at its extremes, the shared bank counter at frame boundaries, through mid-block resets of each domain and through a W to N to W switch, scan shift through every new register, fast-corner hold on them, pin access and plain channels in the new outlines, and the plan's area, timing and margin figures.

For the multiply, the reviewer proved with two SMT solvers (z3 and yices, unsatisfiable on every lemma, at 18 by 16 and 19 by 16 bits) that the data sum, the coefficient sum and the difference never leave their widths, that each old product register equals the full product, and that the ring identities turn the three products into the four, so the sums before rounding are equal for every input. Deliberately narrowed sums and a wrong identity were found satisfiable. The lemmas were encoded from the RTL by hand. The equivalence checker proved the synthesized three-product multiplies equal to their RTL and the channel's stitched netlist equal to the release 4.0 RTL, and ended without an answer on the old form against the new at full width. The old and new transforms ran side by side for four seeds of 400,000 cycles with about 1,200 mid-block resets and 800 clock pauses each, with no difference, and the tile testbench passed every run at 150 MHz. Every new register is in a chain, the new registers have at least +0.238 ns of hold at the fast corner, pins stay on their sides, plain channels are 20.16 um, and the output deadline margins equal release 3.0's at both grades. The faults found are these.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The bin sum path from a channel's rotator output into ``u_bin_sum.sum_i[12]`` has +0.637 ns at 150 MHz in flat timing of the trial layout, against +1.351 ns in release 3.0, and is the tile's worst path. The plan named the IFFT's multiply as the tile's worst path. A hold buffer sits on that setup-critical pin.
     - medium
     - The specification names the path and its figure. No mode or corner needs the hold buffer: the ``D`` pin had +0.33 ns of hold where the repair on global routes placed it, while mending the register's scan input, because the repair also padded ends that met its margin. From release 4.0.1 the tile's hold repair mends only the ends that miss, at a margin of 0.14 ns, and the path has no hold cell (+0.723 ns at 150 MHz, ``runs/2026-12-25-bin-sum-hold-buffer.rst``).
     - Sign-off slack of the tile, ``make check-flat-timing``.
   * - Q2
     - The plan's timing figures came from the layouts of the multiply run, not the trial layouts: the channel's worst path is ``delayed_im[1]`` into the products (+0.256 ns, not +0.278 ns), the FFT's products have +0.306 ns (not +0.401 ns) and the IFFT's +0.697 ns (not +0.762 ns).
     - low
     - The plan takes its figures from the release layouts.
     - The flow's final timing report, the sign-off runs.
   * - Q3
     - A calibration coefficient sum wrapped to 16 bits passes the tile testbench, the multiply's unit test and ``make check-units``, because the bench's coefficients never pass 1.0 in magnitude. With both coefficient parts at 32767 and a bin of (0, 1000) the result has the wrong sign. Only ``tests/unit/rotator_vectors.py``, which no target ran, catches it.
     - medium
     - ``make check-units`` runs ``tests/unit/rotator_vectors.py``, and the wrapped sum (``tests/cases/calibration_coef_sum_narrow.patch``) is a bad input of ``make check-bad-inputs``, which fails with 8,781 of 40,000 comparisons wrong. An IFFT data sum wrapped to 19 bits, which the testbench also passes, fails ``tests/unit/ifft64_tb.sv`` in ``make check-units`` (1,269 of 7,680 bins wrong, run by hand).
     - ``make check-units``, ``make check-bad-inputs``.
   * - Q4
     - Review finding P2 said that the equivalence checker proves each release 4.0 transform equal to release 3.0. That proof was of the shared counter alone.
     - low
     - P2 is corrected. The release 4.0 transforms rest on the unit tests, the side-by-side runs and the lemmas above.
     - As above.
   * - Q5
     - The plan's area savings did not reconcile: the tile's saving was taken against a sum that left out one register, and the unit figures add up to about 14,900 um\ :sup:`2` for a channel and 10,350 um\ :sup:`2` for the tile against 13,265 and 16,815 um\ :sup:`2` at the levels.
     - low
     - The plan gives the level figures against release 3.0's 516,726 and 451,467 um\ :sup:`2`, and says that the unit figures come from synthesis of the units alone.
     - ``make area-table``.


Release 4.1
-----------

The plan of release 4.1 (specification, section Release 4.1, and the row header in :doc:`interface`) was reviewed by a reviewer who had no part in it, with the requirements and the plan alone, not the RTL, the patch or the model. The reviewer worked rows of 16 and 17 tiles, a row header in the slot of a block strobe, ``ahead`` 0, a pending queue full in some tiles and not in others, a row and a hop-addressed header for one block in both orders, a W to N switch between the packet and its block, one tile in reset or before framing, a row header with hop 0, bit 15 in other types, and rows that mix releases. Seventeen of the cases hold as the plan gives them. The faults found are these, and the interface text now carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R41-1
     - In a row of 17 tiles a row header works, but a header sent with hop 0 reaches tile 16 with hop 0 again, so tiles 0 and 16 both take every hop-addressed change and every coefficient write. The plan said a row header serves a row of any length.
     - high
     - A row still holds at most 16 tiles, and the interface says why.
     - Documentation. The row header bench runs hops 0, 1 and 15.
   * - R41-2
     - A row header reaches tile 6 while its ``srst_n`` is low. Tile 6 drives ``casc_out_*`` low, so tiles 7 to 15 never see the header, and a header inside tile 6's cascade delay when the reset falls is lost too. The plan said that a tile in reset forwards the header.
     - high
     - The interface says that a header stops at a tile in ``srst_n`` and changes only the tiles upstream, and that a tile in ``prst_n`` alone forwards and ignores it.
     - Row header bench, run with a processing reset. The loss at ``srst_n`` is the forwarding of release 4.0.1 and has no run of its own.
   * - R41-3
     - Tile 4 leaves ``prst_n`` 5 slots before a strobe that carries a row header with ahead 2. The integration notes let that strobe be taken or missed, so tile 4 changes at the same block as the others or not at all, and the host cannot hold the header back for one tile.
     - medium
     - The interface says that a tile ignores headers until its block 0 starts, that a header in a strobe's slot within 8 slots of the release goes with that strobe, and that you send a reset tile its changes again by hop-addressed headers.
     - Documentation. Bench run ``reset_p`` of the locked testbench keeps packets away from that window.
   * - R41-4
     - Whether ``casc_out_blk`` runs while ``prst_n`` alone is asserted was not given, and a downstream tile waiting for its first strobe would start framing, and take a row header, under one reading only.
     - medium
     - The strobes go on, because the block counter runs on ``srst_n`` alone, and the interface says so.
     - Bench run ``reset_p`` of the locked testbench, which compares every output slot.
   * - R41-5
     - A type 3 header, then a sum word, then a row page header. The interface said the next packet word is the data word, so no tile would act. The tile takes only the packet word in the slot directly after the header.
     - medium
     - The interface gives the slot rule: if the slot after a type 3 header holds no packet word, the write is dropped and the next packet word is a header. The model already worked that way.
     - Model unit tests, row header bench (type 3 with bit 15).
   * - R41-6
     - A tile just out of ``srst_n`` drives no strobes for about 164 slots, so a downstream tile that counted strobes at its port for ``ahead`` would name a later block.
     - low
     - ``ahead`` counts the block starts of the tile's own framing.
     - Documentation.
   * - R41-7
     - "A row header with hop 0 acts once" can be read as acting in one tile only.
     - low
     - "A tile that receives a row header with hop 0 queues one change, not two."
     - Row header bench, hop 0.
   * - R41-8
     - Bit 15 was never reserved, so a host written for release 4.0.1 that sets it in a hop-addressed header changed one tile before and changes every tile now.
     - low
     - The header table says that bits without a field are sent as 0, and the row section tells you to check the host's encoding.
     - Documentation.

The reviewer's W to N case holds on the condition that every tile of a row takes the same ``sclk``, which the interface now states.

Release 4.2
-----------

The plan of release 4.2 (specification, section Release 4.2) was reviewed by someone who had no part in it, with the requirements and the plan: the specification, the interface, the top chapter and the constraints. Each case was worked from these documents, with models of the clock mux and the configuration FIFO under the plan's rules, and the RTL of the clock mux, the FIFO, the configuration, the clocking block, the reset synchronizer and the clock gate was read only to confirm findings 1 to 3, finding 1 also in a Verilator run of the mux and FIFO RTL. The RTL was then that of the processing clear for ``prst_n`` alone, before the root stop for ``srst_n`` and the release of the sample side of the crossings from ``prst_n``, which the fixes of findings 3 and 4 brought. About 20 cases held, among them steady mode W with a header in every slot, the spacing of handovers that the hold count gives, ``prst_n`` during the hold or a handover, resets shorter than the minimum, both resets falling or rising within a few ns of each other, and a coefficient write around a ``prst_n`` fall apart from findings 2 and 3. The faults found are these. The last row comes from the extended margin measurement of release 4.2, not from the review.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R42-1
     - ``mode_sel`` falls in the cycle in which the hold count completes, so a handover to ``pclk_n`` that has just started must finish before it reverses. The root stops for 41.25 ns and loses 60 ns of ``pclk_w`` progress while ``sclk`` already runs at its mode W rate. With a delay or page header in every slot 8 requests arrive while 3 leave, and the 8-entry configuration FIFO, which the writer already saw 3 entries deep, drops one (``overflow`` at 1583.6 ns in the RTL). The change is lost, and where it was the later of two for one block the earlier one applies.
     - high
     - The FIFO holds 16 entries, with five-bit Gray pointers. The top chapter derives the depth from the longest pause of the root (about 11 entries), not from the clock ratio. A change still reaches its queue within about 10 slots in this case.
     - ``make check-fifo-reversal``, the review's case of the mux and FIFO RTL in Verilator, with 71 falls around the end of the hold at three sets of phases: every request arrives with 16 entries, and 21 of the 213 runs drop one with 8 (its bad input).
   * - R42-2
     - ``prst_n`` falls within the setup and hold window of a clock gate's latch in the mux, just before a rising edge that carries a coefficient write. ``prst_n`` clears ``enable_w``, ``request_n`` and the ``pclk_n`` enable at any time relative to their clocks, so the latch can go metastable and the root can give a shortened pulse. At a coefficient SRAM with a write on its port such a pulse breaks the macro's minimum pulse width, and the word may neither land nor be lost. The table is not reset, so a corrupt coefficient stays until it is written again.
     - high, rare
     - Release 4.3: the mux has no reset, and a reset stops each gate on its own clock through the handshake of a handover (section Release 4.3).
     - ``make check-gate-enables``, which fails on the release 4.2 netlist.
   * - R42-3
     - Nothing held the clear of ``prst_n`` behind the last root edge at the coefficient SRAMs. ``prst_n`` can reach ``process_clear[0]`` at t and the mux clears at t + 6 ns, both within their bound of one ``pclk_w`` period, so the clear at the second edge after t, as early as t + 7.6 ns, comes before the last edge reaches the SRAM at t + 11.1 ns. Without skew the order rested on about 1.0 ns at the 150 MHz grade, and the constraints drop the removal check.
     - medium
     - The own check ``make check-clear-timing`` times the clear on the routed flat tile, with the channels inside it, against the last root edge and the SRAM's hold at every coefficient SRAM write pin, for both resets, at both corners in modes W and N. ``srst_n`` stops the root too (``root_stop``), and the processing crossing reset is cleared by ``process_clear`` alone, with its input tied high. The worst slack is +6.405 ns at 150 MHz.
     - ``make check-clear-timing`` and its bad inputs in ``make check-reset-bad-inputs``, and ``make check-reset-order``.
   * - R42-4
     - ``srst_n`` is released while the root is still on ``pclk_n`` against the mode W ``sclk``, and each of the three synchronizers meets its clock edge. By the plan's rule a block start at slot 9 or 10 can still be missed, while the interface lets only block starts within 8 slots of the release be missed, so the block named by headers is off by 48 slots. No output word is wrong.
     - medium
     - The sample side of the crossings is released from ``prst_n`` and the sample reset alone, two ``sclk`` edges after both are high, and no longer after the processing side. The beam takes block starts from the 5th ``sclk`` edge after an ``srst_n`` release and from the 3rd after a ``prst_n`` release, one edge later for a synchronizer that meets its edge, so the window of 8 slots holds with margin.
     - ``make check-reset-bench``: releases 1 to 10 edges before a block start at four phases in both modes and at both grades, and narrowed windows that must fail.
   * - R42-5
     - After a ``prst_n`` fall the last beam sample is read up to 26.25 ns after the fall (23.3 ns at the 150 MHz grade), two ``pclk_w`` periods and one ``sclk`` period, and it must have been written before the root stopped. The worst reversal of a handover leaves 20.43 and 18.22 ns of margin, so a fall just before the least-margin sample is written can put out the upstream word plus a beam word 256 slots old.
     - medium
     - Release 4.3: a reversal costs at most three ``pclk_n`` and two ``pclk_w`` periods and leaves at least 30.46 and 26.59 ns by the derived bound, more than the 26.25 and 23.3 ns after which the last beam sample is read.
     - ``make check-output-margin``.
   * - R42-6
     - Placeholders stood where verification needs figures: the margin of release 4.2, the first word after ``srst_n``, the edge from which the beam is off after ``prst_n``, the first edge whose block start becomes block 0, and the window.
     - low
     - The figures are filled in from the reset and configuration bench and the margin measurement (interface, section Resets, and specification, section Release 3.0).
     - ``make check-reset-bench``, ``make check-output-margin``.
   * - R42-7
     - Under ``prst_n`` alone the processing side and the sample side of the crossings are cleared at different edges. In between, the sample side's pointer synchronizers sample Gray pointers that jump to 0 at a time arbitrary to ``sclk``. With the write pointer at 8 the FIFO shows full, and a header taken in those slots fires ``overflow``, and ``output_overrun`` can fire too. No wrong word reaches the ports, but the plan said that no assertion fires.
     - low
     - Release 4.3: ``overflow`` is disabled while either side of the FIFO is in reset, and ``output_overrun`` while the beam is off or the processing side is in reset.
     - The locked bench's reset runs and ``make check-reset-bench`` run with both assertions.
   * - R42-8
     - Two sentences were wrong. The interface said that after ``srst_n`` the next strobe on ``casc_in_blk`` becomes block 0, against its own rule for a missed strobe, and the resets sections said that no register is cleared at an arbitrary time relative to its clock while its domain runs, while under ``srst_n`` the sample side of the crossings is cleared at a time that the processing root sets while ``sclk`` runs.
     - low
     - Both are corrected. The interface gives the next block start as block 0 when the strobe is missed, and says that the clear under ``srst_n`` does no harm because the sample domain is already in reset.
     - Documentation.
   * - R42-9
     - One W to N to W switch whose ``mode_sel`` fall reverses a handover that has just started, aimed at slot 19 to 21 of a block, leaves an output deadline margin of 20.43 ns at the specification's grade and 18.22 ns at the 150 MHz grade, against the target of 20 ns. Release 4.1 has it too: 23.15 and 19.73 ns with the reversal aimed there. Its earlier figures of 45.46 and 38.30 ns came from orderings that did not aim it.
     - medium
     - Release 4.3: the cost of a reversal falls from three ``pclk_w`` and four ``pclk_n`` periods to three ``pclk_n`` and two ``pclk_w`` periods (section Release 4.3).
     - ``make check-output-margin`` at both grades.

Release 4.3
-----------

Release 4.3 stops each gate of the clock mux on its own clock and shortens a reversed handover (specification, section Release 4.3). Its first version was reviewed apart from its design, with the requirements, the documents and the RTL, in zero-delay runs of the mux and of the tile with delays on the handshake nets, 22 seeds of the mux's unit test and 648 single resets. The faults found are these, and the second version of the RTL, which the release is built from, carries the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R43-1
     - The mux had no reset, and under a stop it withdrew a request only once ``pclk_n`` had acknowledged it. In a four-state simulation of the netlist the loop of the request through both synchronizers never left X, so 545 registers and ``casc_out_valid`` stayed unknown after reset, and a start from all ones opened both gates with the processing domain out of reset, which fired RTL assertions in the sign-off's gate-level runs.
     - high
     - A stop passes ``halt`` to ``pclk_n``, which closes its gate on its own clock, and a pending request is withdrawn once the halt is seen back on ``pclk_w``. The stop state, the closed gates and the processing clear are stored as ones. The top's RTL assertions check only once their reset has acted.
     - ``make check-reset-netlist``, the sign-off's ``gatesim``.
   * - R43-2
     - A second ``prst_n`` within a few cycles of the release cleared the sample side of the crossings through ``process_cross_rst_n``, which is still low while the processing side restarts, so the processing side could run on a cleared sample side (72 of 504 cases).
     - medium
     - The sample crossing reset takes the processing clear, which is asserted only while the root is stopped.
     - The review's own bench of the clocking block, run again on the second version: none of its 504 gaps and phases clears the sample side while the processing side runs. No own check repeats it.
   * - R43-3
     - A stop that met a handover to ``pclk_n`` waited for the handover to end, so at the specification's grade a reset of 135 ns could end before the sample side was cleared, and the beam could come on again before it.
     - medium
     - The halt closes the ``pclk_n`` gate within three ``pclk_n`` edges, and ``cross_hold`` keeps the beam off until the sample side is in reset.
     - ``make check-reset-bench`` (stops in mode N and resets shorter than the stop), ``tests/unit/clock_mux_test.sv``. The review's runs with delays on the handshake nets were not repeated on the second version.
   * - R43-4
     - The bound of one reversal was written as three ``pclk_n`` and two ``pclk_w`` periods in places where the first version cost four ``pclk_n`` and one ``pclk_w`` period, and a sentence said that the bound needs coincident edges.
     - low
     - The second version withdraws the request one edge sooner, which makes three ``pclk_n`` and two ``pclk_w`` periods the bound (specification, section Release 3.0).
     - ``make check-output-margin``, ``tests/unit/clock_mux_test.sv``.
   * - R43-5
     - After a reset with ``mode_sel`` high the handover to ``pclk_n`` comes one ``pclk_w`` edge earlier than in release 4.2.
     - low
     - None. The hold still counts 128 ``pclk_w`` cycles with the select high, from the end of the stop.
     - Documentation.
   * - R43-6
     - Sentences of the documents were wrong about the new RTL: the beam off before the root has stopped, the root running until the third ``pclk_w`` edge during an ``N`` to ``W`` pause, and which clocks must run.
     - low
     - Corrected in the interface, the top chapter and the specification.
     - Documentation.

The tile has 37 other clock gates. The 21 of the IFFT's banked delay lines run on the processing root, and the registers behind their enables are cleared by the processing crossing reset, which asserts only while both gates of the mux are closed. The 16 of the configuration FIFO's entries run on ``sclk``, and their enables come from the write side, which the sample crossing reset clears: through two ``sclk`` stages under ``prst_n`` alone, and at a time that the processing clear sets under ``srst_n``, while ``sclk`` may run. A short pulse on an entry's clock in that case can change only the entry's word, and the cleared pointers never read that word before it is written again. This was reasoned from the netlist's gate list and the RTL, and no own check covers it.
