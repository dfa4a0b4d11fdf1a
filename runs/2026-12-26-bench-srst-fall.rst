Tile bench: a sample reset that falls before an edge's outputs are sampled
=========================================================================

Commit ``565c6af`` takes over the locked tile bench, ``tb/ttd_tile_tb.sv``, and its 150 MHz form, ``tests/bench/ttd_tile_tb_150.sv``. No RTL, constraint, flow or layout changed. The runs below are on the RTL of release 4.3 (``bc87434``) and on its layouts, rebuilt by ``make gds views THREADS=8`` from an empty build folder to the same GDS (channel ``fb9796aa...``, tile ``cf0a4366...``, SHA-256).

The fault
---------

The bench samples an edge's outputs 0.8 ns after the rising ``sclk`` edge. ``run_to`` returns 0.2 ns after an edge and ``random_delay`` waits at least 0.5 ns more, so the ``reset_s`` and ``reset_both`` runs can lower ``srst_n`` 0.7 to 0.8 ns after an edge, before that edge's outputs are sampled. The tile clears the east port registers at once, as the interface gives for ``srst_n`` (Interface, section Resets), while the former bench's model placed the reset at the next edge and still expected the slot's word. The new bench counts the ``srst_n`` falls at the edge: a slot whose outputs are all low after a fall that came after the edge is not compared with the model, and the check that the outputs hold between edges counts falls from the edge. Every other slot is compared as before.

``scripts/grade_bench.py 150`` writes a file equal to ``tests/bench/ttd_tile_tb_150.sv``. ``tests/cases/bench_pclk_n_changed.patch`` applies to the new bench (three lines lower), and the derivation fails on the patched bench as it must (``FAIL  ttd_tile_tb.sv holds '#5.625;' 0 times, not once``).

Sign-off checks
---------------

``signoff lock`` before the copy::

   fail files: 2 of 18 locked files are missing or changed: tb/ttd_tile_tb.sv, tests/bench/ttd_tile_tb_150.sv
   LOCK FAIL

and after it::

   pass files: 0 of 18 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

``signoff run signoff/ttd_tile.toml --only lock,bench,gatesim -j 4`` and the same with ``signoff/ttd_tile_150.toml``, side by side, each with its own ``--out``::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        15 of 15 items passed, 25 s
   PASS  gatesim      18 of 18 items passed, 100 s
   SIGNOFF PARTIAL ttd_tile (not signed off): 3 passed

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 24 s
   PASS  gatesim      18 of 18 items passed, 103 s
   SIGNOFF PARTIAL ttd_tile_150 (not signed off): 3 passed

``gatesim`` ran the nine runs of the draw on the synthesized and on the routed netlist, each from three random starts and from all ones. The bench check noted that no run toggles ``tck``, as before. The whole runs of release 4.3 (``runs/2026-12-26-mux-stop.rst``) used the former bench; the other checks of the sign-off, the mutant draws among them, were not run again with the new one.

The seeds that failed
---------------------

``reset_s`` and ``reset_both`` with seeds 6, 14, 18 and 20, in modes W and N, on the bench binary that the sign-off's bench check built, as its run command gives (``+verilator+seed+1 +test=T +mode=M +seed=S +period_ns=P``, ``P`` 7.5 and 6.667):

.. list-table::
   :header-rows: 1

   * - Bench and design
     - Specification's grade
     - 150 MHz grade
   * - new bench, RTL
     - 16 of 16 pass
     - 16 of 16 pass
   * - new bench, routed netlist, from seeds 1 to 3 and all ones
     - 64 of 64 pass
     - 64 of 64 pass
   * - former bench (``2b7b78f``), RTL
     - 0 of 16 pass
     - not run

The former bench fails every one of the 16 at its first error, ``casc_out_valid low with the beam on``: seed 6 of ``reset_s`` in mode W at 34682.9 ns (slot 2919), seed 14 at 10424.6 ns, seed 18 at 10369.2 ns, seed 20 at 20067.9 ns; in mode N at 51870.4, 15482.4, 15398.9 and 29947.2 ns. ``reset_both`` fails at the same times. The routed-netlist runs use the gate-level binary that ``gatesim`` built for the routed netlist, with the same random-start options as its own runs.

``.ci/run`` with an empty ``HOME`` passed on a clean clone of ``026d4ea`` in 551 s (7 passed, 0 failed).
