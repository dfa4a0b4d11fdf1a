Configuration path, reset release and clock mux: five faults and their mends
===========================================================================

Five faults of release 4.1 were mended in the RTL of release 4.2 (``89e9845`` to ``1f8b82e``), and each has a test or check of its own that fails on the release 4.1 RTL (``42e7edf`` with its row header patch) and passes on release 4.2. The row header moved from its patch into the sources.

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - Fault
     - Mend
     - Release 4.1
     - Release 4.2
   * - A delay or page header in every slot overflows the configuration FIFO, which popped one request every other ``pclk`` cycle
     - pop every cycle, and wait one cycle only after a coefficient request
     - ``make check-reset-bench``: ``overflow`` 3 to 6 times a run, 1 to 3 changes lost, the beam of block 22 wrong from line 1065
     - every request reaches its queue, beam as the model's
   * - A block start that the crossing side takes one edge late becomes block 0 with its first sample zeroed
     - the crossing side acts on ``cross_blk_start``, a block start whose first sample its west registers took
     - block 0 taken with a wrong beam (line 5760: ``1f9d9fb46`` for ``5f9dcfa81``)
     - block 0 with its own samples, or the block start missed
   * - Three W to N to W switches within 500 ns overrun the output buffer
     - the mux follows a select of ``pclk_n`` only after 128 ``pclk_w`` cycles, and ``pclk_w`` at once
     - ``output_overrun`` in 4 to 12 of 12 burst runs of each class (least margin -20.13 ns at 150 MHz)
     - no overrun in any burst (least 69.93 ns at 150 MHz); see ``runs/2026-12-25-switch-margin.rst``
   * - A ``prst_n`` fall clears the coefficient SRAM's write registers while an edge that passed the mux is still on its way
     - either reset stops the root first, and the processing domain is cleared two ``pclk_w`` edges later (``root_stop``, ``process_clear``)
     - ``make check-reset-order``: ``prst_n`` reaches 168 write pins through clears; ``check-clear-timing``: the clear reaches ``A_DIN[30]`` 0.756 ns before the last edge
     - no port reaches a write pin; clears at least 6.405 ns after the last edge and its hold (``runs/2026-12-25-clear-timing.rst``)
   * - ``srst_n`` alone clears FIFO words that the processing side still reads
     - the sample side of a crossing is cleared only once the processing side is stopped and in reset
     - ``check-reset-order``: the sample crossing clear follows ``srst_n`` alone
     - its clear needs the processing crossing reset, or both port resets

The sample crossing reset was first released after the processing crossing reset. The reset bench then measured that after an ``srst_n`` release in mode W every block start up to the 8th ``sclk`` edge was missed (96 of 96 trials at offset 8, both grades), one past the 8 slots that the interface gives. The release order was not needed, because the FIFO and the sample count cross by Gray pointers that the processing side reads afresh when its own reset ends, so the sample side is released from ``prst_n`` and the sample reset alone (``0655920``). With 24 seeds of 4 phases at each offset of 1 to 12, both grades and both modes, on the RTL of ``0655920`` (288 runs, all passing): after ``prst_n`` alone block starts are taken from the 3rd edge, after ``srst_n`` or both from the 5th, the beam leaves the output at the 3rd edge after a ``prst_n`` fall, and the first cascade word after an ``srst_n`` release is taken at the 3rd edge.

The first version cleared the processing domain only on ``prst_n`` through ``process_clear``. Its gate-level runs in the channel's sign-off from an all-ones start failed: the sample crossing side waited for a processing clear that had not come, and ``output_overrun`` fired at 11 ns. With both port resets low the sample side is now cleared at once, and the channel's ``gatesim`` passed 18 of 18.

A review of the release 4.2 plan worked about 20 cases and reported eight findings (``doc/design_review.rst``, section Release 4.2). The high one: a ``mode_sel`` fall in the cycle in which the hold count completes reverses a handover that has just started, and with a header in every slot the 8-entry FIFO dropped a request (Verilator, ``overflow`` at 1583.6 ns). The FIFO has 16 entries now, and ``make check-fifo-reversal`` passes 213 of 213 runs around that fall, where an 8-entry FIFO fails 21. The plain channels between the stacked strips narrowed from 20.16 to 16.38 um, so the die stays within release 4.0's.

Not done: the mux's gate enables are still cleared by ``prst_n`` at any time relative to their clocks, as in every release, and the combination of a ``prst_n`` fall with a reversed handover at its worst slot is not covered (review findings 2 and 5).
