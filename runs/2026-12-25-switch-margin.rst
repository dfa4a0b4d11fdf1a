Output deadline margin over switch bursts and aimed reversals
=============================================================

``scripts/measure_output_margin.sh`` binds a probe into the output buffer and records, for every beam word, the time from its write on ``pclk`` to its read on ``sclk``. It now also runs bursts of ``mode_sel`` changes, chains of holds, returns from mode N aimed at a slot, and single switches whose fall comes 0 to 4 cycles past the mux's hold count and is aimed at a slot of the block, 243 runs a grade, and records a read before its write as a negative margin. ``make check-output-margin`` fails under 20 ns, the four 5 ns handshake bounds of the mux.

Least margin in ns, release 4.2 RTL (12 seeds a class, 40 where given in brackets) and release 4.1 RTL:

.. list-table::
   :header-rows: 1

   * - Orderings
     - 4.2, 133 MHz
     - 4.2, 150 MHz
     - 4.1, 133 MHz
     - 4.1, 150 MHz
   * - ``workload``, ``mode_n``, ``switch``
     - 79.21, 118.34, 79.21
     - 69.92, 107.72, 70.05
     - the same
     - the same
   * - 48 orderings of the earlier review
     - 44.69
     - 41.35
     - 45.46
     - 38.30
   * - bursts of 3 or 5 changes 5 to 100 ns apart, 4 switches of 40 to 200 ns
     - 78.76
     - 69.93
     - -12.51 (overrun)
     - -20.13 (overrun)
   * - chains of holds of 128 to 140 cycles
     - 33.20 (32.23)
     - 35.16 (27.08)
     - 51.11
     - 44.01
   * - return from mode N aimed at a slot
     - 47.63 (46.49)
     - 41.24 (41.02)
     - 50.60
     - 44.39
   * - one switch whose fall reverses the handover, aimed at slots 19 to 21
     - 22.33 (20.43)
     - 18.22 (18.22)
     - 23.15
     - 19.73

The hold count ends the overruns of bursts: every handover to ``pclk_n`` follows at least 130 ``pclk_w`` cycles of the slow ``sclk``, which moves the reads later by 325 ns (289 ns at 150 MHz), more than one reversal costs (67.5 and 60.0 ns of ``pclk_w`` progress). Holds of 8 cycles let losses add up (-24.5 ns), 32 did not (29.3 ns).

The least margin is that of one reversal whose handover starts at slot 20, where frame b + 2 starts and sample 0 of block b is read 46 slots later, with ``sclk`` raised in the next slot. Release 4.1 has it too: the earlier figures of 45.46 and 38.30 ns came from orderings that did not aim the reversal at that slot. No hold count changes it (18.36 ns at 112 cycles, 16.99 ns at 256). At the 150 MHz grade it misses the 20 ns target by 1.78 ns, and at the specification's grade it meets it by 0.43 ns, so ``make check-output-margin`` fails at 150 MHz and the item is open. Every output word of those runs is correct, but ``output_overrun`` fires in 7 of 240 aimed runs at 133 MHz and 10 of 240 at 150 MHz, because it reads a synchronized count and fires below two ``sclk`` periods. Two ways that were measured or derived and not taken: keeping ``sclk`` slow for 2 slots after ``mode_sel`` falls gives 23.2 ns at 150 MHz (a new rule for the converter), and a latency of 165 ``sclk`` (the locked testbench and its cases assume 164).
