Checks beside sign-off
======================

The sign-off command judges each level on its own. Twenty-five checks, short scripts under ``scripts/`` and tests under ``tests/``, cover what it does not: scan shift through every chain, a four-state reset, the latency and the mode switch on the RTL and the netlists, the plain channels between the strips, the skew, insertion delay and timing of the flat tile, with the four channels inside it, the timing of the flat tile in scan capture, a stricter antenna deck on the tile's GDS, the equivalence of two FFT mutants that the sign-off command does not prove, a read-back of the hand-off views, the unit tests, processing resets across held coefficient writes, proofs of the tag queue mutants and of two registers without reset, the row header benches, the reset order of the netlists, the timing of the processing clear on the routed tile, the clears of the clock mux's gate enables, the reset and configuration bench, the configuration FIFO through a reversed mux handover, coefficient writes queued behind it, and the output deadline margin. Each script prints its progress as it runs, ends with a line that says PASS or FAIL, and exits non-zero on a failure. A check that cannot run, because a file, a report line or a figure is missing, fails.

Every script takes its netlist, DEF or stage as an argument and otherwise reads the latest stage of each level that exists under ``build/``, in the order ``final``, ``9_route``, ``8_global_route``, ``7_clock_tree``, ``6_place`` and ``5_scan_stitch``. Work files and logs go to ``build/checks/GRADE/``.

Running the checks
------------------

You run all of them with ``make checks``, which runs each of the twenty-five targets in ``CHECK_TARGETS``, counts and fails if any failed. The targets are in ``flow/checks.mk`` and the files that it includes beside it (``flow/reset_checks.mk``, ``flow/reset_bench.mk``, ``flow/coef_backlog.mk`` and ``flow/row_bench.mk``). They judge what has been built and never start the flow. Only the reset bench fetches something first, the release 4.1 RTL from its commit.

The checks read the build folder that ``CHECK_BUILD`` names (the environment variable ``TTD_BUILD`` for the scripts), ``build/`` unless you give another, and the RTL in ``CHECK_RTL``, ``rtl/`` unless given. The checks of release 4.1, made as a change of the routed release 4.0.1 tile, run at its commit ``42e7edf`` (:doc:`flow`, section Release 4.1 change).

Every check runs at one speed grade, ``make checks CHECK_GRADE=133`` for the specification's and ``CHECK_GRADE=150`` (the default) for the 150 MHz grade. The target gives each check the grade's four periods, every timing session prints the periods that it read and fails on any other, and the hand-off check reads the grade's constraints (``LEVEL_MODE.sdc`` or ``LEVEL_150_MODE.sdc``) against the grade's sign-off run. At the 150 MHz grade the latency and mode switch check runs a copy of the locked testbench whose clock timing ``scripts/grade_bench.py`` has set to the grade's periods (``tests/bench/ttd_tile_tb_150.sv``, which the grade's sign-off configurations run too), and bounds the shortest pulse at 3.333 ns. The generator fails unless it finds each of its 19 texts exactly once and no figure of the specification's grade is left, so a change of the locked bench cannot pass unnoticed (bad input ``tests/cases/bench_pclk_n_changed.patch``). The four-state reset check runs its clocks at the grade's periods of mode W and prints them.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Target
     - Script
     - Reads
   * - ``check-floorplan-placed``
     - ``check_floorplan.py``
     - ``6_place.def`` of both levels and the flow's settings
   * - ``check-scan-channel``, ``check-scan-tile``
     - ``check_scan.py``
     - The latest stitched netlist and ``scan_chains.txt`` of the level, and for the tile the channel's too
   * - ``check-reset-rtl``, ``check-reset-netlist``
     - ``check_reset.py``
     - ``rtl/``, or the latest tile and channel netlists
   * - ``check-latency``
     - ``check_latency.py``
     - ``rtl/``, ``synth.v`` and the latest netlist of both levels, the testbench and its runs in ``design.json``
   * - ``check-clocks``
     - ``check_clocks.py``
     - The latest netlist of each level with its SPEF, or a placement estimate
   * - ``check-flat-timing``
     - ``check_flat_timing.py``
     - As ``check-clocks``
   * - ``check-capture-timing``
     - ``check_capture_timing.py``
     - As ``check-clocks``, with ``constraints/ttd_tile_capture.sdc`` and ``constraints/capture_mask.txt``
   * - ``check-antenna``
     - ``check_antenna.py``
     - ``final.gds`` of the tile, the channels' layout inside it, and the kit's KLayout antenna deck
   * - ``check-fft-limits``
     - ``check_fft_limits.py``
     - ``rtl/ttd_fft_stage.sv`` and ``rtl/ttd_fft64.sv``, with the two patches of ``tests/cases/``
   * - ``check-handoff``
     - ``check_handoff.py``
     - ``build/handoff`` of both levels, the kit's Liberty files, and each level's sign-off ``report.json``
   * - ``check-units``
     - ``tests/unit/``
     - The unit tests of the model, the top's units, the complex multiply and the transforms, the calibration and rotator vectors, the FFT beside its copy with the bank counter unreset (``tests/cases/fft_bank_select_unreset.patch``), and ``tests/bench/ttd_tile_tb_150.sv`` against what ``scripts/grade_bench.py`` writes
   * - ``check-held-write``
     - ``tests/bench/run_bench.sh``
     - ``rtl/``, the held write bench and ``tests/cases/held_valid_unreset.patch``
   * - ``check-tag-queue``
     - ``prove_tag_queue.sh``
     - ``rtl/ttd_tag_queue.sv``, the proof in ``tests/formal`` and the tag queue patches of ``tests/cases``
   * - ``prove-unreset``
     - ``prove_unreset.sh``
     - The clocking block, the reset synchronizers and stages, the frame reader and the rotator in ``rtl/``, their proofs in ``tests/formal`` and the patches ``macro_valid_unreset`` and ``cordic_y_out_unreset`` of ``tests/cases``
   * - ``check-row-bench``
     - ``tests/bench/run_bench.sh``, ``sim_bench.sh``
     - The RTL, the release 4.0.1 RTL from commit ``e1d3c17``, ``tests/bench/ttd_row_header_tb.sv`` and the row cases of ``tests/cases``
   * - ``check-row-series-netlist``
     - ``tests/bench/sim_bench.sh``
     - The tile netlist in ``ROW_NETLIST``, by default ``final.v`` of the routed tile, upstream of the RTL
   * - ``check-reset-order``
     - ``check_reset_order.py``
     - ``synth.v`` of both levels, the kit's slow Liberty files and the crossing list of ``signoff/ttd_tile_common.toml``
   * - ``check-clear-timing``
     - ``check_clear_timing.py``
     - The latest netlist of each level with the SPEF of each corner, as ``check-flat-timing``
   * - ``check-gate-enables``
     - ``check_gate_enables.py``
     - ``synth.v`` of the tile and the kit's slow Liberty files
   * - ``check-reset-bench``
     - ``tests/bench/run_bench.sh``, ``sim_bench.sh``
     - The RTL, the release 4.1 RTL from commit ``42e7edf`` with its row header patch, ``tests/bench/ttd_reset_config_tb.sv``, ``tests/bench/ttd_clear_monitor.sv``, the cases ``config_burst``, ``config_burst_switch`` and ``reset_release`` and the patch ``tests/cases/process_clear_before_stopped.patch``
   * - ``check-fifo-reversal``
     - ``tests/unit/run_fifo_reversal.sh``
     - ``rtl/ttd_clock_mux.sv``, ``rtl/ttd_async_fifo.sv`` and the FIFO depth in ``rtl/ttd_tile.sv``, with ``tests/unit/config_fifo_reversal_tb.sv``
   * - ``check-coef-backlog``
     - ``tests/bench/run_bench.sh``, ``sim_bench.sh``
     - The RTL, ``tests/bench/ttd_coef_backlog_tb.sv`` and the patch ``tests/cases/config_ready_always.patch``
   * - ``check-output-margin``
     - ``measure_output_margin.sh``
     - The RTL, the locked bench with the orderings that ``scripts/grade_bench.py --orderings`` adds, and the probe ``scripts/output_margin_probe.sv``

Every simulation of the scan, reset and latency checks runs from X in four states, on the kit's cell models (``sg13g2_stdcell.v``, ``sg13g2_udp.v``) and the kit's behavioural model of the two-port SRAM, with zero delays. The benches of the row header and the reset and configuration checks run in Verilator and in the four-state simulator, and the FIFO reversal and the output margin in Verilator alone, on the cell models of ``tests/unit/kit_cells.sv``. The timer runs take the slow and fast Liberty views of the cells and the SRAM.

Scan shift
----------

The script writes a bench that holds ``test_mode`` and ``scan_en`` at 1 and the resets inactive, and runs ``tck`` at 40 ns on both clock roots (on the tile's ``tck`` port, or on both ``pclk`` and ``sclk`` of a channel alone). It shifts a random pattern of the longest chain's length plus 64 bits into every chain at once. A chain passes when its first known output appears after exactly as many shifts as it has flip-flops, and every later output repeats its pattern in order. The chain lengths come from the flow's ``scan_chains.txt``, and they must add up to the number of scan flip-flops in the netlist.

The channel has chains 0 to 3. The tile has its own chains 0 to 3 and, with the channel netlist linked under each instance, chain 4 + 4c + j through chain j of channel c.

Four-state reset
----------------

The bench runs ``pclk_w``, ``pclk_n`` and ``sclk`` at the grade's periods of mode W from X for 100 ns, asserts ``prst_n`` and ``srst_n`` together for 135 ns, which is the specification's minimum, and releases them. The check prints how many cycles of each clock of the grade the reset spans, and fails before the simulation when it is shorter than three cycles of the slowest one. Every input is driven to a known value, and from the release on the element streams and the cascade carry random words with a block strobe every 48 slots. After every falling edge of ``sclk`` and ``pclk_w`` for 700 slots, the bench looks at ``casc_out_valid``, ``casc_out_pkt``, ``casc_out_blk`` and at the valid, enable and state registers that ``scripts/check_reset.py`` lists for the tile and for each channel. The check passes when none of them is ever unknown and at least one block strobe has left the tile, which shows that the traffic passed.

On a netlist each listed register stands for the flip-flops named after it, and a listed register without a flip-flop fails the check. The output buffer's write count feeds only an assertion and is looked at in the RTL alone.

Latency and mode switch
-----------------------

The script runs the testbench's ``workload``, ``mode_n`` and ``switch`` runs at three levels: the tile RTL, the synthesized tile netlist with the synthesized channel netlist under all four instances, and the latest tile netlist with the latest channel netlist. The nine simulations run four at a time (``LATENCY_JOBS``) and take about five seconds together.

A monitor module beside the bench times every phase of the tile's own processing clock root while ``prst_n`` is high, and prints the shortest as ``root_min_pclk_pulse_ns`` at the end of each run. The root is the output ``X`` of ``u_clocking.u_pclk_mux.u_or``, which keeps that name in the RTL hierarchy and as a flat name in both netlists. The bench cannot time it, because the bench of the sign-off command may not reach inside the design. The check passes when, at every level:

- every run prints ``BENCH PASS``, so no sample was lost or repeated
- ``latency_w_sclk`` and ``latency_n_sclk`` are equal and at most 192
- every run prints ``root_min_pclk_pulse_ns``, and it is at least half the grade's ``pclk_w`` period (3.75 ns, or 3.333 ns at the 150 MHz grade)

.. list-table::
   :header-rows: 1

   * - Option
     - Use
   * - ``--levels``
     - Levels to run, from ``rtl``, ``synth`` and ``final`` (all three by default)
   * - ``--rtl``
     - Folder of the RTL, by default ``rtl/``
   * - ``--tile-synth``, ``--channel-synth``
     - Synthesized netlists, by default ``synth.v`` of each level
   * - ``--tile-final``, ``--channel-final``
     - Netlists of the last level, by default the latest stage of each level

The check catches the two clock mux mutants of the tile's mutant draw (23 and 95 in releases 3.0 and 4.0) that leave the ``pclk_w`` enable without its acknowledge term. The bench passes every run with either of them, so they stay survivors of the sign-off draw, and the bad inputs below repeat them on the RTL.

With ``--log FILE`` the script judges saved bench output by the same rules and runs nothing.

Plain channels and utilization
------------------------------

``scripts/check_floorplan.py`` checks a placed DEF as described in the implementation flow. For the tile it reports the width of every plain channel between a strip and its neighbour to the north and to the east among the strips, the spine and the column, and fails any above 40 um. Two strips may not abut, and a strip may abut a fence. Utilization is checked for the channel's core and for each region of the tile. The script reads the placed DEF, because the routed DEF no longer holds the regions.

Clock skew and insertion delay
------------------------------

The script links the tile netlist with the channel netlist, reads the tile's slow-corner SPEF and the channel's under each instance (``read_spef -path``), reads the tile's constraints of the mode with propagated clocks and times the slow corner. It runs once for mode W and once for mode N.

The sinks of a clock are the clock pins of its flip-flops and SRAM ports in the tile and the four channels. The clock mux's own registers are clocked ahead of the mux and are left out. The arrival at a sink is taken midway between its early and late edge, the skew is the latest arrival less the earliest, and the insertion delay is the latest late arrival, counted from the ``pclk_w`` or ``pclk_n`` port through the mux.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Clock
     - Skew
     - Insertion delay
   * - ``pclk_w`` in mode W, ``pclk_n`` in mode N
     - at most 0.6 ns
     - at most 5.1 ns
   * - ``sclk`` in modes W and N
     - at most 0.8 ns
     -

A stage before the clock tree has no SPEF, so the script estimates each level's parasitics from the placement of its database (``estimate_parasitics -placement``) and propagates the clocks through the unbuffered nets. That figure only shows that no tree exists yet, and the check fails on it.

Flat timing
-----------

The script loads the flat tile as the clock check does, in one session for the slow corner and one for the fast corner, each with that corner's SPEF of both levels and a scene for each of the modes ``w``, ``n`` and ``shift``, and reports the worst and total setup and hold slack of each scene with its worst failing paths. It passes when no scene has a negative setup or hold slack. Clocks are propagated once the tile has a clock tree and are ideal before it, as in the placement reports.

Scan capture timing
-------------------

In capture ``test_mode`` is 1 and ``scan_en`` is 0, so ``tck`` drives the processing root and the sample root together. The paths between the two roots, which modes W and N bound with maximum delays, then become paths of one clock, and their hold depends on the skew between the roots. ``make check-capture-timing`` times them. It loads the flat tile as the flat timing check does, in one session for the slow corner and one for the fast corner, each with that corner's SPEF of both levels and with propagated clocks, and reads ``constraints/ttd_tile_capture.sdc`` (see the constraints chapter) beside the files of modes W and N. The two functional modes only sort the register clock pins: a pin on ``sclk`` in both belongs to the sample root, a pin on ``pclk_w`` in W and ``pclk_n`` in N to the processing root, and the rest are the clock mux registers.

The check reports the endpoints and the worst setup and hold slack of each group:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Group
     - Paths
   * - ``sample``, ``processing``
     - Within one root
   * - ``sample_to_processing``, ``processing_to_sample``
     - Between the roots, each endpoint listed in the report
   * - ``sample_to_other``, ``processing_to_other``
     - From a root into a clock gate or the clock mux
   * - ``inputs``, ``outputs``, ``clock_mux``
     - From the input ports, to the output ports, and from or to the clock mux registers

For the hold paths between the roots it prints a table by unit of the capturing register, with the worst slack, the data delay from the launching clock pin, the skew (the capturing clock arrival less the launching one, without the reconvergence credit) and the least slack of the same endpoints under the maximum delays of modes W and N at that corner. That last figure is what a hold fix on those paths may spend.

The check fails when:

- a timer run fails, its report is cut short or holds a line that cannot be read, or its log holds a warning other than the three that every flat session gives
- a register clock pin of either root is not clocked by ``tck`` alone, a register has no clock, or an endpoint is unconstrained. The spare registers, whose clock is tied low, are left out and counted, and a register with a tied clock that is not a spare fails.
- a setup or hold slack is negative within one root or in the groups of ports, clock gates and the clock mux, or a setup slack is negative between the roots
- a hold path between the roots fails into a register that is not in the mask list

The timer lists the ``mode_sel`` input of the clock mux synchronizer as unconstrained, because its only check is a maximum delay from a port without a clock. The check asks the timer for the bound of every listed endpoint, notes one that has it and fails the others.

``constraints/capture_mask.txt`` lists the registers whose captured value a test program must mask, one flat instance name a line, with ``#`` comments. The check prints their count and notes a listed register that meets hold at both corners. After a new layout you rewrite the list with ``make capture-mask``, which reads the reports of the last ``make check-capture-timing`` and writes every register that fails hold between the roots at either corner, grouped by unit with the worst slack in each heading.

Note that the kit's scan flip-flops check ``D`` and ``SCD`` against the clock whatever ``SCE`` holds. Mode shift therefore already times the functional paths with ``tck`` on both roots, and the capture run times the chain paths as well. On the layouts of release 4.0 the mask list is empty, and the worst hold between the roots is +0.190 ns at the fast corner at the specification's grade and 0.190 ns at the 150 MHz grade (``runs/2026-12-24-release-4.0.rst``). On the layouts of release 3.0 it was +0.199 ns at both grades. On the release 1.0.1 layouts it was 0.149 ns (``runs/2026-12-24-scan-capture.rst``). There the functional roots lay about 1 ns apart, but ``tck`` left the sample root's test mux 0.35 ns after the processing root's at the slow corner, and the flow's hold repair in shift had put delay cells on the crossings.

Unit tests
----------

``make check-units`` runs the model's unit tests, the top's unit tests (``tests/unit/run_top.sh``), the complex multiply test (``tests/unit/run_cmul.sh``), the transform unit tests of ``tests/unit/fft_vectors.py`` and the calibration and rotator vectors of ``tests/unit/rotator_vectors.py``.

``tests/unit/cmul_tb.sv`` runs the three-product multiply beside the four-product form (``tests/unit/cmul_four_product.sv``) at the widths of the calibration and of the IFFT, and compares both outputs in every cycle, with operands at their extremes. ``tests/unit/rotator_vectors.py`` drives the calibration and the rotator with coefficients up to full scale, which the tile testbench never reaches, and compares every result with the model. ``make check-units`` also runs ``tests/unit/fft64_reset_tb.sv``, the FFT beside a copy whose bank counter has no reset (:doc:`verification`, section Surviving mutants).

The transform unit tests include ``tests/unit/fft_stage_banks_tb.sv``, which drives its three banked delay lines from one bank counter, as the transforms do, runs each beside a shift line of the same depth under one gated clock, with idle cycles, random controls and resets, and fails on any difference of an output in any cycle. Reading the next bank (``tests/cases/fft_bank_read_next.patch``) made it fail with 118,834 differences in 120,141 compared outputs. FFT stage 2 on the counter's low two bits alone (``tests/cases/fft_bank_select_bits.patch``) made ``tests/unit/fft64_tb.sv`` fail with 7,010 of 7,680 bins wrong. These two runs were made by hand. From release 4.0 the same stage 2 patch, on top of the unreset counter, is a bad input of ``make check-bad-inputs`` for ``tests/unit/fft64_reset_tb.sv`` (section Bad inputs).

``scripts/power_breakdown.py RUN`` sums the sign-off power report of a run folder by cell class and by unit. It fails on a line that it cannot parse, on a missing figure and when the instances do not add up to ``power_mw``. Its bad input (``tests/cases/power_breakdown_cut``) is in ``make check-bad-inputs``.

Held writes and the tag queue
-----------------------------

``make check-held-write`` builds the held write bench in Verilator and runs it with seeds 1 to 3 at the grade's ``pclk_w`` period, first on ``rtl/`` and then on a copy in which ``held_valid`` has lost its reset. It passes when every run on the RTL ends with ``BENCH PASS`` and every run on the copy fails, and it takes about 50 s with both builds. ``make check-tag-queue`` proves the three tag queue mutants of the mutant check by induction, in a few seconds. Both are described under Surviving mutants in :doc:`verification`. ``make prove-unreset`` proves the registers without reset of channel mutant 8 and tile mutant 0 by induction, together with the reset path that those proofs assume, in about 15 s, and it is among the checks. Its reset path proof holds ``prst_n`` low for at least four ``pclk_w`` edges once it falls and proves three processing edges of reset before every release (:doc:`verification`, section Surviving mutants). ``make prove-fft-bank-reset`` runs the split proof of the FFT whose bank counter has no reset, in which stage 1 and the transform around the banked stages end without a verdict after 600 s each, and ``make prove-delayed-im`` runs the equivalence job of ``delayed_im`` behind the tile's reset synchronizers, which has given no verdict either. Both fail and are not among the checks.

Row header benches
------------------

``make check-row-bench`` runs the four runs of the row header bench (:doc:`verification`, section Release 4.1) in Verilator and in the simulator on the RTL, where each must end with ``BENCH PASS``, and on the release 4.0.1 RTL, which ``git archive`` takes from its commit ``e1d3c17``, where each must fail. Every case holds row headers that a tile with a hop other than 0 acts on, so a tile without the row header cannot pass it. CI runs the same target.

``make check-row-series-netlist`` runs the ``row_series`` case with the tile netlist in ``ROW_NETLIST`` as the upstream tile of two and the RTL downstream, with the netlist's scan inputs low. By default the netlist is the routed tile's ``final.v``, so the check shows that the laid-out tile acts on row headers as the RTL does. Its bad input is the release 4.0.1 tile, synthesized from the RTL and constraints of its commit (section Bad inputs).

Reset order
-----------

``make check-reset-order`` runs ``scripts/check_reset_order.py`` on the synthesized netlists of both levels, the channel linked under each of the four instances, with ``test_mode`` and ``scan_en`` held at 0 as in modes W and N. It is structural and times nothing. It fails unless both parts hold:

- No input port reaches a write pin of a coefficient SRAM (``A_MEN``, ``A_WEN``, ``A_ADDR``, ``A_DIN``, ``A_BM``) through logic and asynchronous clears alone. A reset must pass a clocked stage on its way to the SRAM, so that its timing against the last root edge is set on ``pclk_w``.
- Every ``sclk`` register that a processing register reads, apart from the outputs of the reset synchronizers, is cleared only while the processing crossing reset is asserted or every gate of the processing root is held closed. A ``pclk_w`` register that forces the processing clear at the next edge may lead it, and a register that only keeps a state that it already holds (``cross_hold``) is accepted where it forces the clear's next state. A loop through other registers fails. A clear that follows the processing clear through ``sclk`` stages must assert within the specification's 135 ns less the mode N stop through the halt synchronizer, the ``pclk_n`` gate and its return (five ``pclk_w`` and four ``pclk_n`` periods, 52.5 ns at the specification's grade). The crossings of the netlist are compared with the list of the sign-off configuration, and a listed crossing that no processing register reads fails.

``RESET_ORDER_OPTIONS`` passes options to the script, such as other netlists. The script prints the registers of each clear net with its verdict and the stages that it follows.

Processing clear timing
-----------------------

``make check-clear-timing`` times the flat routed tile, with the four channels inside it, at the slow and fast corners in modes W and N. It checks that no clear of the processing domain reaches a coefficient SRAM write pin before the last root edge and the SRAM's hold. The stop is taken at the edge at which the gate's register takes it, ``hold_w`` in mode W and ``closed_n`` in mode N. The last edge is bounded by the fall of that gate's enable plus the gate's setup and hold and the clock delay from the gate to the SRAM, and the check also requires the enable to fall in time for the gate's next edge. The earliest clear leaves ``process_clear`` two ``pclk_w`` periods after the edge that sets ``hold_w`` in mode W, and in mode N three ``pclk_w`` periods after the first ``pclk_w`` edge that can take the closed ``pclk_n`` gate into ``u_sync_idle``. The edge counts come from the RTL, and the check finds a path along each link of the chain from ``prst_n`` and ``srst_n`` through ``root_stop`` to ``process_clear``, without judging the link's logic. Any path from either reset to a write pin through clears alone fails. The check also requires the first stage of the processing crossing reset synchronizer to be tied high, so that the reset can never assert on a running root. The release of that reset is a recovery check, which the sign-off times. ``make check-reset-bad-inputs`` rewires the netlists so that ``prst_n`` clears the synchronizer, ``srst_n`` no longer stops the root, the synchronizer takes ``srst_n``, or the mode N stop no longer waits for the ``pclk_n`` gate, and the check must fail on each.

The script runs one timer session a corner and prints, for each reset, mode and coefficient SRAM, the stop, the window of the gate, the clock delay, the last edge, the earliest clear with its route and the slack. The figures of the release are in its run record. The bounds take root edges at any time and credit no reconvergence. A reset that falls while a mode handover is under way is not timed. ``CLEAR_TIMING_OPTIONS=--synthesized`` times the synthesized netlists instead, with ideal clocks and 5.1 ns from a mux gate to the SRAMs.

Clock mux gate enables
----------------------

``make check-gate-enables`` runs ``scripts/check_gate_enables.py`` on the synthesized tile, with the channels left as black boxes. It finds the two clock gates of ``u_clocking.u_pclk_mux`` and traces each gate's clock pin to its port, ``pclk_w`` or ``pclk_n``. It then traces the gate's enable, and its test enable unless tied, through logic to registers and ports. It fails when the enable's cone reaches a port, when a register in it is clocked from the other root, or when such a register has a clear or preset that is not tied inactive and comes from a port, from the other root or from a register that has such a clear itself. It judges every other register of the mux by the same rule, and it fails unless it finds exactly two gates. No input is held constant, so ``test_mode`` counts as a port. So no gate enable of the processing root can change at a time that its own clock does not set. On release 4.2's netlist the check fails with ten lines, among them ``enable register u_clocking.u_pclk_mux.enable_w is cleared (RESET_B) from the port prst_n`` and ``enable register u_clocking.u_pclk_mux.u_sync_n.q is cleared (RESET_B) from u_clocking.root_stop[1], clocked by pclk_w``. ``make check-reset-bad-inputs`` clears ``hold_w`` from ``prst_n`` and the first stage on ``pclk_n`` from ``root_stop[1]``, and the check must fail on each.

Reset and configuration bench
-----------------------------

``make check-reset-bench`` runs ``tests/bench/ttd_reset_config_tb.sv`` (:doc:`verification`, section Release 4.2) at both grades, whatever ``CHECK_GRADE`` says, in Verilator and in the simulator:

- On the RTL, the header bursts in modes W and N, the burst across a switch from N to W, releases of ``prst_n`` and of both resets at 2 to 6 ``sclk`` edges before a block start, and releases of each reset at 1 to 10 edges before a block start, at four phases of the slot in both modes, which measure the release windows. Every run must end with ``BENCH PASS``.
- On the release 4.1 RTL, taken from commit ``42e7edf`` with its row header patch, the bursts and the releases before a block start. Every run must fail, in Verilator with the RTL's assertions let run on so that the bench itself finds the lost change or the wrong beam.

At the specification's grade it then runs three releases whose windows are narrowed below what the RTL does (``+taken_from``, ``+drop_limit``, ``+take_limit``), and two releases, one in mode W and one in mode N, on a copy of the RTL whose processing clear is taken from the mux's stop request instead of ``stopped``, before both gates are closed (``tests/cases/process_clear_before_stopped.patch``). All five must fail. At both grades it also runs ``prst_n`` pulses shorter than the mux's stop, 20 to 50 ns in mode N and 16 to 26 ns in mode W, which test the stop released early, on the RTL and on a copy whose sample crossing reset ignores ``cross_hold`` (``tests/cases/cross_hold_ignored.patch``, survivor 27 of the tile's mutant draw), which must fail. The monitor ``tests/bench/ttd_clear_monitor.sv``, bound into the clocking block in every run on the RTL, fails a run when ``process_clear_n`` changes within one ``pclk_w`` period of a rising edge of the processing root, or when a processing clear has not put the sample crossing reset and the beam reset into reset by the third ``sclk`` edge, which is the condition that the constraints rely on when they drop the clear's removal check.

Configuration FIFO through a reversed handover
----------------------------------------------

``make check-fifo-reversal`` runs ``tests/unit/run_fifo_reversal.sh``, which builds ``tests/unit/config_fifo_reversal_tb.sv`` in Verilator with ``ttd_clock_mux`` and ``ttd_async_fifo`` at the depth that ``rtl/ttd_tile.sv`` gives the configuration FIFO. The bench runs the clocks of the specification's grade, with ``sclk`` at its mode N rate, pushes a request in every slot and pops one at every edge of the mux's output. ``mode_sel`` rises at 500 ns and falls between 1440 and 1510 ns, in steps of 1 ns, around the end of the 128-cycle hold, and ``sclk`` runs at its mode W rate from the next slot. Each of the 71 falls runs at three sets of clock phases, and each of the 213 runs must read every request in order with none dropped. The check also fails when no fall of a set of phases reverses a handover. Since the reversal of release 4.3 is shorter, an 8-entry FIFO passes every run, and the check's bad input is a 4-entry FIFO, which fails 142 runs.

Coefficient writes behind a reversed handover
---------------------------------------------

``make check-coef-backlog`` runs ``tests/bench/ttd_coef_backlog_tb.sv``, which drives the tile at its ports alone, at both grades in Verilator and in the simulator. Every element carries one pulse a block, so every bin has energy, and page 0 holds unit coefficients. The bench records the beam with every bin at unit and again with 24 bins, every other read of a frame in read order, at minus unit. In each of 324 trials ``sclk`` is lowered at a block start, ``mode_sel`` rises 0 to 323 ``pclk_w`` cycles later and falls 129 cycles after its rise, which reverses the handover, ``sclk`` rises two slots after the fall, and the 24 coefficient writes, alternately unit and minus unit, run across the pause. The burst starts one write later in each pass of a block's length through the sweep, so that the three passes meet the pause at each of the three ``pclk_n`` phases that a block of the slow ``sclk`` allows. After each trial two output blocks must agree and equal the recorded beam bit for bit. A tile whose FIFO pops coefficient writes back to back (``tests/cases/config_ready_always.patch``, the tile's surviving mutant 26) loses a write only when three requests queue up behind the pause and the first meets the read of its own address. The shorter reversal of release 4.3 splits the pause with ``pclk_n`` pulses, so that happens in at most one or two trials of a run: at the specification's grade both mutant runs fail, and at the 150 MHz grade the run with seed 2 passes, so the check fails there (``signoff/pending``). The bench raises ``sclk`` two slots after the fall, not in the next slot, as the locked bench's switch runs do.

Output deadline margin
----------------------

``make check-output-margin`` runs ``scripts/measure_output_margin.sh`` at the grade of the checks on the RTL (``RTL_DIR``). It builds the locked bench in Verilator with the switch orderings that ``scripts/grade_bench.py --orderings`` adds and with ``scripts/output_margin_probe.sv``, which records for every beam word the time from its write on ``pclk`` to its read on ``sclk`` and counts a read before its write as a negative margin. It runs the ``workload``, ``mode_n`` and ``switch`` runs, the 48 orderings of the release 3.0 review, and for each of 12 seeds (``MARGIN_SEEDS``) bursts of three or five changes of ``mode_sel``, bursts of four short switches, chains of holds, returns from mode N, unaimed and aimed at slots 19 to 21 of a block, and single switches whose ``mode_sel`` falls 128 to 132 ``pclk_w`` cycles after it rose, around the end of the hold count, aimed at the same slots, 243 runs four at a time. ``MARGIN_HOLD`` sets another hold count of the mux in a copy of the RTL.

A run fails when it prints no margin, does not end with ``BENCH PASS``, fires ``output_overrun`` or another assertion, or reads a sample before it is written. The check then fails when any run fails or the least margin over all switch orderings is under 20 ns, the four handshake bounds of the mux. It prints the least margin of each class with its worst run. On the release 4.2 RTL it fails at the 150 MHz grade, where the aimed reversal leaves 18.22 ns (specification, section Release 3.0). Its bad input is the RTL whose mux follows a select of ``pclk_n`` at once (``tests/cases/clock_mux_hold_bypassed.patch``), where the bursts of five changes overrun the output buffer.

Antennas across the channel edges
---------------------------------

The sign-off command judges antennas on each level's own database, and at the tile the channel is an abstract with no antenna values, so a net that runs from a tile gate into a channel's input, or from a channel's output to a tile gate, is judged on one side of the edge alone. The flow places a diode beside each channel pin for that reason. The kit's KLayout antenna deck, run on the whole GDS, counts a gate as protected when any diode lies anywhere on its net, also where only a higher metal joins the diode, and so passes such a net too.

``scripts/check_antenna.py`` writes a copy of the kit's deck into its work folder at run time, with three edits: every net is judged by the limit without a diode (200 for the cumulative metal ratio), and the ratio of each metal and via layer is taken as zero only where a diode is already joined to the gate through that layer and the layers below it. It fails if the kit's deck no longer holds the text that the edits replace. It runs the deck on the tile's ``final.gds`` with KLayout, reads the report database and fails on any marker of any rule, or when the report does not list the rules of the deck.

Unreachable FFT saturation
--------------------------

Stages 3 to 6 of the channel's FFT take 18-bit operands, halve and keep 18 bits, so their sum never reaches either limit and their difference never reaches the lower one. The mutant check of the sign-off command drew two mutants in those branches (21 in stage 6 and 23 in stage 4 of the channel's draw up to release 1.1), and its proofs of both ended at their limit of 8 frames without a verdict in every whole run whose logs were kept (``runs/2026-12-24-channel-mutant-proofs.rst``). In release 4.0 both are survivors of the channel's draw, the stage 6 mutant as 24 and the stage 4 mutant as 26 (``runs/2026-12-24-release-4.0.rst``). In release 3.0 only the stage 4 mutant survived, as 26. ``make check-fft-limits`` proves both with the equivalence checker instead. For each mutant it applies a patch (``tests/cases/fft_limit_mutant21.patch``, ``fft_limit_mutant23.patch``) to a copy of ``rtl/ttd_fft_stage.sv``, wraps the stage with the parameters that ``rtl/ttd_fft64.sv`` gives that instance, and proves the changed stage equal to the original register by register from the first clock edge, with every input and every register value free. It passes only on the checker's verdict EQUIVALENT for both.

Hand-off views
--------------

``make check-handoff`` reads the hand-off views back as a chip integrator would. It first finds every file that ``make handoff`` writes for each level and fails on a missing one. Each SDC must read nothing beside itself: a ``source``, ``read_`` or ``file`` command, or a Tcl variable outside braces, fails the check. Then it starts one fresh OpenSTA session for each level, mode (``w``, ``n``, ``shift``) and corner (slow, typical, fast), 18 in all, in an empty folder. OpenSTA is the timer that the sign-off runs and that an integrator with the open tools would use. A session reads the kit's cell and SRAM Liberty files of its corner and, at the tile, the channel's view of the mode (mode W's in shift, and sign-off reads mode W's in every mode), then the routed netlist, that corner's SPEF and the mode's SDC, all from ``build/handoff``. It reports the worst setup and hold slack of every path group.

The check fails on any timer error or warning, on a driver with loads that the SPEF leaves out, and on a negative slack. It then compares each figure with the worst setup, output setup and recovery slack, or the worst hold, output hold and removal slack, of the same mode and corner in the level's sign-off report, and fails on a difference above 0.1 ns. Both sides time the kit's own Liberty files. The sign-off command, however, extracts the layout afresh, with about 2% less capacitance than the flow's extraction, and reads the committed constraints, whose reference pins it finds in its own session. On the layouts of release 1.0 the two agreed within 0.083 ns in setup and 0.015 ns in hold (``runs/2026-12-24-release-1.0.rst``). On release 3.0 the check passed at both grades, so every figure was within 0.1 ns (``runs/2026-12-24-release-3.0.rst``).

Up to release 4.0 the sessions ran in the placement tool, and on release 4.0 the check failed at both grades: the tile in mode W at the typical corner read back +3.506 ns of setup slack against +3.635 ns at sign-off. The placement tool times the clock arrival at an output delay's reference pin as a capturing clock, early and with reconvergence credit, where OpenSTA takes the late arrival without it. With the same views, OpenSTA reads +3.675 ns there, and every figure of both levels, modes, corners and grades lies within 0.083 ns of the sign-off (``runs/2026-12-25-handoff-readback.rst``). The reference register of the hand-off SDC arrives within 0.023 ns of the mean arrival of the port registers at each corner, so one SDC for each mode and grade serves all three corners.

Power figures
-------------

``make power-figures`` runs ``scripts/power_corners.py``, which measures the power of the flat tile on the sustained traffic of the testbench. It sets no limit and is therefore not among the checks, but it fails when a figure cannot be made.

The script runs the ``workload`` run (mode W) and the ``mode_n`` run (mode N) side by side on the routed tile netlist, with the routed channel netlist under all four instances, in four states and with zero delays. A monitor module beside the bench (``scripts/power_window.sv``) dumps the nets of the tile and of each channel to a VCD file for the window of sustained traffic in the replay of the ``workload`` case. The window opens at the ``sclk`` edge at which block 6 of the case leaves the tile and closes after the last input slot of the case, so every stage carries traffic throughout. It is 1,468 ``sclk`` cycles long, 16.5 us in mode W and 24.8 us in mode N. The case never writes coefficient page 0, which blocks 0 to 5 use, so the SRAM model returns unknown words for those blocks, and a window that began earlier would count many nets as unknown.

For each scene (a mode and a corner) a timer session links the flat tile as the flat timing check does. It reads the kit's Liberty files of the corner for the cells and the SRAM, the corner's SPEF of both levels and the constraints of the mode, and gives each dumped net's activity to every pin on the net. The timer reports the internal, switching and leakage power of every cell, and the script adds them up for the tile's own cells, its two SRAMs included, and for each channel. The scenes are set by ``POWER_SCENES`` and are by default W at the typical, fast and slow corners and N at the typical and slow corners. The sessions run four at a time, and the whole run takes about three and a half minutes.

The script fails when:

- the simulator or a timer session fails, or a run does not end with ``BENCH PASS``
- the monitor cannot place the window, or no block strobe leaves the tile at its first edge
- a dump is missing or empty, or declares no signal
- more than 1% of the dumped bits are unknown at the start of the window. In a correct run only the unread output of each SRAM is unknown, 320 bits or 0.2%.
- more than 1% of the nets get no activity from the dump. Every net of both netlists is a wire of the simulation and is dumped, so a correct run leaves none, while a wrong scope or instance name leaves at least the nets of one channel, about a fifth of the total. The 58 clock nets between the clock ports and the clock muxes take the clock of the constraints, which the timer prefers there, and count as annotated.
- a clock other than ``tck``, which the functional runs hold still, runs in the dump at a period more than 1% away from the constraints
- the power of the cells does not add up to the timer's total within 0.1%

The table of figures goes to ``build/checks/power/power_figures.txt``, beside the dumps (about 600 MB each) and the power of every cell. With ``--vcd MODE=FILE`` the script reads a given dump whole in place of simulating, and with ``--whole-run`` it dumps the whole run, as sign-off measures it.

The activity comes from a simulation without delays, so glitches are not counted. The SRAM power is that of the kit's Liberty model of the macro, and the slews and loads are those of each corner's SPEF. The fast corner pairs the cells at -40 C with the SRAM at -55 C, so its leakage is the lowest of the three corners, and no corner of the kit combines fast transistors with a high temperature.

The timer of this script and the one of the sign-off command read the internal power of the kit's scan flip-flops differently. With the same activity on every pin, sign-off counts about 1.42 times as much for each ``sg13g2_sdfrbpq`` cell, and all other cells agree within a few percent, the SRAMs exactly. On the same whole ``workload`` run, sign-off's total is therefore about 17% above this script's.

Bad inputs
----------

``make check-bad-inputs`` runs each check on a bad input and fails unless the check fails with the expected line. ``make check-reset-bad-inputs`` does the same for the reset order and clear timing checks, on netlists that the scripts rewire in memory (rows marked below). The row header bench and the reset and configuration bench carry their failing runs within the check itself (sections Row header benches and Reset and configuration bench).

.. list-table::
   :header-rows: 1
   :widths: 22 43 35

   * - Check
     - Bad input
     - Expected failure
   * - Scan shift
     - ``tests/cases/cut_scan_chain.py`` ties the scan input of the middle flip-flop of channel chain 2 low in a copy of ``5_scan_stitch.v``
     - Chain 2 broken, a known bit out after 702 shifts
   * - Reset
     - ``tests/cases/reset_removed.patch`` takes the reset of ``u_block_framing.writing`` out of a copy of the RTL
     - ``u_block_framing.writing`` unknown after reset
   * - Reset length
     - The grade's ``SCLK_N_PERIOD`` set to 50 ns
     - A reset of 135 ns under three cycles of ``sclk_n``
   * - Latency
     - ``tests/cases/latency_193.txt``, hand-written bench output with a mode W latency of 193
     - ``latency_w_sclk`` above 192
   * - Mode switch
     - ``tests/cases/clock_mux_acknowledge_ignored.patch`` and ``clock_mux_acknowledge_read_low.patch`` take the seen-closed ``pclk_n`` gate (``idle_gate``) out of the ``pclk_w`` gate's hold register in a copy of the RTL, as a constant 1 or with the closed gate read as closed always, as mutants 95 and 23 of releases 3.0 to 4.2 did with the acknowledge
     - A shortest root pulse in the ``switch`` run on the RTL under half the grade's ``pclk_w`` period (3.75 or 3.333 ns)
   * - Bench of the 150 MHz grade
     - ``tests/cases/bench_pclk_n_changed.patch`` changes the ``pclk_n`` half period in a copy of the locked bench
     - ``FAIL  ttd_tile_tb.sv holds '#5.625;' 0 times``, at either grade
   * - Unreachable FFT saturation
     - ``tests/cases/fft_limit_upper_removed.patch`` takes the upper limit test out of the difference of stage 6, which the difference can reach
     - Not equivalent to the original stage 6
   * - Plain channels
     - ``tests/cases/floorplan_wide_channel.def`` with ``tests/cases/ttd_channel_outline.lef``, strips 60.48 um apart and the column 50.4 um away
     - A plain channel of 60.48 um
   * - Clocks, flat timing
     - ``tests/cases/load_clock_net.py`` adds 1 pF to the clock net of ``u_bin_sum.sum_valid`` in a copy of the tile's final SPEF
     - ``pclk_w`` skew above 0.6 ns, and hold failures in every scene
   * - Capture timing, clocks
     - ``tests/cases/capture_one_root.py`` writes a copy of ``constraints/ttd_tile_capture.sdc`` that creates ``tck`` on the output of the processing root's test mux instead of the ``tck`` port, and the check times the slow corner alone
     - Every register clock pin of the sample root not clocked by ``tck``, unclocked registers and unconstrained endpoints
   * - Capture timing, hold
     - ``tests/cases/load_clock_net.py`` adds 2 pF to the clock net of ``u_block_framing.u_count_sync.stage1[0]`` in a copy of the tile's slow SPEF, and the check times the slow corner alone
     - Hold failures from the sample root into ``u_count_sync`` and ``u_config_fifo.u_write_sync``, which the mask list does not hold, and hold failures within the processing root
   * - Antennas
     - ``tests/cases/antenna_plate.py`` draws one ``sg13g2_inv_1`` of the kit with a Via1 on its input and a 40 x 40 um Metal2 plate on it, with no diode
     - Two markers of rule ``Ant.b_Metal2``, and markers of every higher layer
   * - Cells by unit
     - ``tests/cases/netlist_cut_pin.v``, a small channel netlist whose last pin line is cut short
     - The cut line, which cannot be parsed
   * - Hand-off views
     - A copy of the hand-off folder in which the tile's mode W SDC is the committed ``constraints/ttd_tile_w.sdc``, which sources the common constraints
     - The ``source`` line of ``ttd_tile_w.sdc``, and the failed timing sessions of mode W
   * - Hand-off bounds
     - A copy of the hand-off folder in which every ``set_max_delay`` of the tile's mode W SDC of the grade is set to 8 ns
     - At the 150 MHz grade ``FAIL  ttd_tile_150_w.sdc: a set_max_delay of 8 ns, above the pclk_w period of 6.667 ns at grade 150``
   * - Complex multiply
     - ``run_cmul.sh -D NARROW_PRE_ADD`` cuts the data pre-adder of ``tests/unit/cmul_tb.sv`` by one bit
     - ``cmul calibration widths: FAIL``
   * - Calibration and rotator vectors
     - ``tests/cases/calibration_coef_sum_narrow.patch`` wraps the calibration's coefficient sum to 16 bits in a copy of the RTL
     - Failed comparisons in ``tests/unit/rotator_vectors.py`` (8,781 of 40,000 in the design review)
   * - FFT bank counter without reset
     - ``tests/cases/fft_bank_word_unreset.patch`` leaves the last word of each bank without reset, and ``tests/cases/fft_bank_select_bits.patch`` puts stage 2 on bits 1 and 0 of the counter, each on top of ``fft_bank_select_unreset.patch``
     - Differences in ``fft64_reset_tb`` (4,902 and 7,295)
   * - Tag queue
     - ``tests/cases/tag_pop_tag_stuck0.patch`` keeps the head's tag on a pop
     - ``FAIL  tag_pop_tag_stuck0: prove FAIL``, at step 5
   * - Power breakdown
     - ``tests/cases/power_breakdown_cut``, a run folder whose ``instances.tsv`` is cut short
     - The cut line, which cannot be parsed
   * - Power figures
     - ``tests/cases/power_rtl_scopes.vcd``, a short dump of the tile's ports and of two module scopes of the RTL, as a run of the RTL would write it
     - 100.0% of the nets without activity from the dump, against at most 1%
   * - Row header series with a netlist upstream
     - The release 4.0.1 tile, synthesized from the RTL and constraints of its commit ``e1d3c17``, which acts on no row header with a hop other than 0, upstream of the RTL
     - ``FAIL  ttd_row_header_tb +case=row_series +seed=5``
   * - Reset order, ``make check-reset-bad-inputs``
     - The clears of ``u_process_cross_reset`` moved to ``prst_n``
     - ``prst_n`` reaches the coefficient SRAM write pins through clears
   * - Reset order, ``make check-reset-bad-inputs``
     - The clears of ``u_sample_cross_reset`` moved to ``srst_n``, and, in a second run, ``cross_hold`` taken from the mux's ``halt``, so that the sample side is cleared on the stop request while the root runs
     - The clear of the sample crossing registers can assert while the processing root runs
   * - Clear timing, ``make check-reset-bad-inputs``
     - The clears of ``u_process_cross_reset`` moved to ``prst_n``, at the slow corner
     - ``prst_n`` fall: the clear reaches a write pin before the last clock edge
   * - Clear timing, ``make check-reset-bad-inputs``
     - The input of ``root_stop[0]`` tied low, so that ``srst_n`` no longer stops the root
     - ``srst_n`` fall reaches no D pin of ``root_stop``
   * - Clear timing, ``make check-reset-bad-inputs``
     - The first stage of ``u_process_cross_reset`` fed from ``srst_n``
     - The first stage not tied high
   * - Clear timing, ``make check-reset-bad-inputs``
     - The second stage of ``u_sync_idle`` tied high, so that the mode N stop no longer waits for the ``pclk_n`` gate
     - ``u_sync_idle.stage1`` reaches no D pin of ``u_sync_idle.q`` in mode N
   * - Gate enables, ``make check-reset-bad-inputs``
     - The clear of ``hold_w`` moved to ``prst_n``, and, in a second run, the clear of ``request_seen`` to ``root_stop[1]``
     - The enable register cleared from the port ``prst_n``, and the ``pclk_n`` register cleared from a ``pclk_w`` register
   * - Configuration FIFO through a reversed handover
     - ``tests/unit/run_fifo_reversal.sh`` with a 4-entry FIFO
     - ``FAIL  fifo reversal: phases ...``, ``overflow`` fired and requests dropped
   * - Output deadline margin
     - ``tests/cases/clock_mux_hold_bypassed.patch``, a copy of the RTL whose mux follows a select of ``pclk_n`` at once
     - ``output_overrun`` fired in a burst of five changes of ``mode_sel``

What the checks leave out
-------------------------

- The simulations have no delays, so they prove cycle counts, chain order and X clearance but no timing. The clock pulses are those of a zero-delay netlist.
- The scan check shifts and does not capture. The capture timing check times one capture edge and simulates nothing.
- The reset check runs mode W with both resets together. Each reset alone, in traffic and in mode N is the testbench's.
- Each level has one extraction, and the flat runs read it with capacitance scaled to each corner (1.12 at slow, 0.88 at fast) and resistance nominal. Sign-off extracts afresh with the same scaling, and its capacitance comes out about 2% below the flow's.
- The flat runs read the tile's constraints alone. The channel's constraints hold no exception, so no path inside a channel loses one.
