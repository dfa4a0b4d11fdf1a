Random start state in two-state simulation
==========================================

The gate-level simulation check of the sign-off command runs each bench run from three random start states and from all ones. On the working tree on top of commit ``533a7dd`` it failed every run of both tile netlists from some of the random starts, always in the tag queue of one channel::

   fail synth/test=workload: fails from seed1, seed3: %Error: ttd_tag_queue.sv:74: Assertion failed in
     ttd_tile_tb.dut.u_u_channel0.u_tags: ttd_tag_queue: third frame queued before the oldest left the FFT
   fail final/test=workload: fails from seed2: %Error: ttd_tag_queue.sv:74: Assertion failed in
     ttd_tile_tb.dut.u_u_channel2.u_tags: ttd_tag_queue: third frame queued before the oldest left the FFT

The RTL failed in the same way when it was built in Verilator with ``--x-initial unique`` and run with ``+verilator+rand+reset+2``. From seeds 1 to 8, 54 of the 72 runs stopped on an assertion 0 to 11 ns after the start, while both resets were still asserted (configuration FIFO, frame reader, IFFT bin order and tag queue). The other 18 stopped on the bin sum or the tag queue check between 30 ns and 1.5 us after the release. From all ones the SRAM wrapper's check fired within the first 7 ns. Where no check stopped a run, its beam was wrong::

   [4000] %Error: ttd_ifft64.sv:310: Assertion failed in ttd_tile_tb.dut.u_ifft.bin_order: ttd_ifft64: bin 8 at input position 29
   [334000] %Error: ttd_bin_sum.sv:82: Assertion failed in ttd_tile_tb.dut.u_bin_sum.channel_alignment: ttd_bin_sum: channels disagree, valid 0011 index 43 24 6 18
   BENCH FAIL: slot 633: beam: got I -18371 Q 531, expected I -20449.3 Q -3480.1, error 2078.3 LSB (405 errors)

The last line is from the four-state simulator in its two-state random mode. With the first reset lengthened to 3 us, all 36 runs from seeds 1 to 4 still failed in the same way.

Diagnosis
---------

The ``packets`` run was dumped up to 303 ns, just before the first reset is released, from four random starts, from zeros and from ones. Each register that has a reset was compared with its value in a four-state run of the same bench from X. In the four-state run only the SRAM contents, the SRAM read data registers and the logic that they feed were unknown at that time, so the design leaves no register unreset. In the two-state runs many registers still held their start values:

.. list-table:: Registers off their reset value at the end of the first reset, ``packets`` run on the RTL
   :header-rows: 1

   * - Start
     - Before
     - After
   * - random, seed 1
     - 183
     - 0
   * - random, seed 2
     - 10
     - 0
   * - random, seed 3
     - 355
     - 0
   * - random, seed 4
     - 1282
     - 0
   * - zeros
     - 5
     - 0
   * - ones
     - 0
     - 0

The counts are of named registers and vectors, out of 1759 that the four-state run had known. The bench declared ``prst_n`` and ``srst_n`` low from time zero, so neither port ever fell. A two-state simulator clears a flip-flop with an asynchronous reset only on a falling edge of its reset or on a clock edge while the reset is low. The synchronized resets started from random values. One that started low never fell, and one that started high fell only if its synchronizer was clocked. The processing side got at most four edges of ``pclk_root`` before the clock mux, reset by ``prst_n`` on ``pclk_w`` and ``pclk_n``, closed both gates. From seed 4 ``pclk_root`` had no edge at all, so ``process_cross_rst_n`` stayed high through the whole reset and the processing domain was never reset. Registers behind clock gates (FFT and IFFT pipelines, tag and pending queues, calibration holding registers, configuration FIFO words) got no edge in either domain. From all ones every synchronized reset started high and fell at its first clock edge, so every register was reset. The only failures from all ones were assertions that fired at that first edge, 2 to 7 ns after the start, and the tile netlists passed from it. A reset in mid-traffic does not meet the problem, because the synchronized resets are high before it and fall with it.

Silicon clears these registers by level, and the four-state reset check (``scripts/check_reset.py``) agrees, so this is a property of the simulation and not a fault of the design. No RTL logic was changed.

Fix
---

The bench now starts with a power-up step before any clock runs. ``prst_n``, ``srst_n`` and ``test_mode`` are high at time zero, both resets fall after 1 ns and ``test_mode`` falls 1 ns later. While ``test_mode`` is high the tile holds every synchronized reset high, and the falling ports clear the synchronizer stages at once, so all four synchronized resets fall together when ``test_mode`` drops. No clock edge reaches the logic in the step. The verification chapter describes the step under Random start state.

The RTL assertions that are not judged by a concurrent ``disable iff`` were gated with the reset of their domain: ``bin_order`` in ``ttd_ifft64`` got ``disable iff (!rst_n)``, and the checks in ``ttd_tag_queue``, ``ttd_frame_reader`` and ``ttd_calibration`` now test ``rst_n`` in their condition. They stay immediate checks, because a concurrent property would fail on an unknown reset in the four-state runs. The checks in ``ttd_bin_sum`` and ``ttd_async_fifo`` already had a ``disable iff`` and fired only because their domain reset was high in the failing runs. The check in ``ttd_sram_2p`` has no reset to use and no longer fires, because the enables are cleared before the first clock edge.

Results
-------

.. list-table:: Runs from random starts
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Gate-level check, tile, ``synth.v``, seeds 1 to 3 and ones
     - 9 of 9 runs fail from seeds 1 and 3
     - 9 of 9 pass from each start
   * - Gate-level check, tile, final netlist, seeds 1 to 3 and ones
     - 9 of 9 fail from seed 2
     - 9 of 9 pass from each start
   * - Gate-level check, channel, both netlists, seeds 1 to 3 and ones
     - 36 of 36 fail on each netlist
     - 36 of 36 pass on each netlist
   * - Both levels and netlists, seeds 4 to 10
     - not run
     - 252 of 252 pass
   * - RTL in Verilator, seeds 1 to 8, zeros, ones
     - 81 of 90 fail (only zeros pass)
     - 90 of 90 pass
   * - RTL in the four-state simulator, two-state random 1 to 3, ``packets`` run
     - 3 of 3 fail
     - 3 of 3 pass

The channel's before figures were taken by repeating the sign-off command's build and run commands with the bench and RTL of ``533a7dd``, and the same repeat gave the tile ``synth.v`` figures that the command itself had reported. The tile's gate-level check simulates the channels from their RTL, and the channel's configuration runs the channel netlists inside the tile.

After the change the bench passes on the RTL from sign-off, in four states, in all nine runs. ``python3 scripts/check_reset.py rtl`` passes (240 registers and outputs looked at 1750 times, 11 block strobes out). The unit tests of the FFT and IFFT (5 passed), of the calibration and rotator (1 passed) and of the top (18 passed) pass, and ``scripts/check_latency.py`` passes on the tile and channel netlists (latency 164 in both modes, shortest pulse 3.750 ns). The four-state reset check of the netlists was not run again, because no netlist changed.

Still open: the gate-level check of both levels now fails only on the pending row ``ttd_*:gatesim``, which no longer covers a failure and must be removed. Verilator's ``-Wall`` lint now reports SYNCASYNCNET for ``rst_n`` in the four modules whose checks were gated, as it already did for the other gated checks.
