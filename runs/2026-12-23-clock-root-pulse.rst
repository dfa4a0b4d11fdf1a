Processing clock root timed on the design
=========================================

The specification asks for no ``pclk`` pulse under 3.75 ns in a W to N to W switch, simulated on the netlist. The testbench used to print ``min_pclk_pulse_ns`` from a second ``ttd_clock_mux`` that it instantiated on the tile's own clock inputs, so the figure timed the bench's copy and not the tile. That is why tile mutants 21 and 95 survived. Both lose the ``!acknowledge_w`` term of the ``pclk_w`` enable in ``u_clocking.u_pclk_mux``, so both clock gates can be open for up to two ``pclk_n`` cycles in an N to W switch, and the processing root then carries a phase of 3.455 ns while every bench run passes.

The bench cannot time the tile's root
-------------------------------------

The sign-off command fails a testbench that reaches inside the design. A copy of the bench that timed ``dut.u_clocking.u_pclk_mux.clk_out`` instead of the mux copy gave, with ``signoff run signoff/ttd_tile.toml --only design``::

   FAIL  design       13 of 14 items passed, 1 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/ttd_tile_tb.sv:77 dut.u_clocking
   SIGNOFF FAIL ttd_tile (not signed off): 0 passed; failed: design; ...

The processing root is seen at no port, so no bench run can time it. The mux copy, its pulse watch and its figure were removed from the bench, and the bench's file list no longer names the mux RTL. The goal ``bench_min_pclk_pulse_ns`` of the tile's limits now has no figure, and its item stands in ``signoff/pending`` with a reason that starts with ``tool:``::

   OPEN  goals        6 of 7 items passed, 0 s
           error bench_min_pclk_pulse_ns: this run measured no figure bench_min_pclk_pulse_ns; ... [open: tool: ...]

The own check stands in
-----------------------

``make check-latency`` runs the workload, ``mode_n`` and switch runs of the bench on the RTL, on the synthesized netlist and on the routed netlist of the tile, nine simulations four at a time, each with a monitor beside the bench that times every phase of the tile's own mux output (``u_clocking.u_pclk_mux.u_or``) while ``prst_n`` is high. The check fails when any run prints no root figure. Its results on the unmutated design:

.. list-table::
   :header-rows: 1

   * - Level
     - Shortest root phase, switch run (ns)
     - Shortest root phase, ``mode_n`` run (ns)
     - Latency W and N (``sclk``)
   * - RTL
     - 3.750
     - 5.625
     - 164, 164
   * - Synthesized netlist
     - 3.750
     - 5.625
     - 164, 164
   * - Routed netlist
     - 3.750
     - 5.625
     - 164, 164

At the switch run's former random clock phase, the overlap that these mutants cause could merge into phases of normal length: mutant 95 gave 3.750 ns on the RTL at seed 1, and escaped at 3 of 12 seeds. The switch run now starts ``pclk_n`` 2.0 to 3.6 ns after a ``pclk_w`` edge. A ``pclk_w`` gate that opens early in the last ``pclk_n`` pulse then always leaves a short phase, and the mutant was caught at all 24 seeds that were tried (worst 3.625 ns), while the unmutated design gives 3.750 ns at every seed. An overlap in which the ``pclk_w`` gate opens 3.9 to 5.5 ns into the last ``pclk_n`` pulse, or a ``pclk_n`` gate opens during the last ``pclk_w`` pulse, can still escape at this phase.

Both mutants are bad inputs of the check, as patches that ``make check-bad-inputs`` applies to a copy of ``rtl/ttd_clock_mux.sv``::

   [bad input] clock_mux_acknowledge_ignored
   FAIL  rtl switch: root_min_pclk_pulse_ns is 3.455 ns, under 3.75 ns
   [bad input] clock_mux_acknowledge_read_low
   FAIL  rtl switch: root_min_pclk_pulse_ns is 3.455 ns, under 3.75 ns

Sign-off draw of the tile
-------------------------

The draw and the design are unchanged, and the sign-off bench still cannot see the root, so the two clock mux mutants stay survivors of the sign-off draw. The own check catches both.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (commit ``c446ae9``)
     - After (this change)
   * - Full draw, caught
     - 28 of 30 (survivors 0, 21)
     - 28 of 30 (survivors 0, 21)
   * - Control draw, caught
     - 18 of 20 (survivors 95, 105)
     - 18 of 20 (survivors 95, 105)
   * - Mutants 21 and 95 in the own latency check
     - not run (the check timed only the routed netlist)
     - both fail the check (3.455 ns)

The simulations have no delays, so 3.750 ns is a logic figure exactly at the limit (tolerance 0.5 ps), not a timed one.
