Row header: tests
=================

The row header bench was written from the specification section and the interface by a writer who had not made the RTL change. ``tests/bench/ttd_row_header_tb.sv`` (top ``ttd_row_header_tb``) replays vectors that ``model/gen_row_cases.py`` writes from the model (``tests/cases/row_headers``, ``row_reset``, ``row_series_a`` and ``row_series_b``), selected by ``+case=``, ``+mode=`` and ``+seed=``. The cases hold hops 0, 1, 5 and 15, ``all`` 0 and 1, types 1 and 2 acting, types 3, 0 and 9 with bit 15, ``ahead`` 0, a row and a hop-addressed change for one block in both orders, a full queue that drops a row change, a header in a strobe slot, headers before framing and during ``prst_n`` and in the first slot after it, and two tiles in series, tile A's cascade output into tile B. The generator refuses a case in which a header leaves the beam unchanged whether the tile acts on it or not, and one that a tile without row headers passes, so every run fails on the release 4.0.1 RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Patched RTL
     - Release 4.0.1 RTL (bad input)
   * - ``make check-row-bench``, Verilator, 4 runs
     - 4 pass
     - 4 fail, as they must
   * - ``make check-row-bench``, the simulator, 4 runs
     - 4 pass
     - 4 fail, as they must
   * - ``make check-row-series-netlist``, release 4.1 routed netlist upstream of the patched RTL
     - pass
     - the release 4.0.1 netlist upstream fails at the first slot of block 18, which a row header with hop 6 changes
   * - model unit tests (``tests/unit/test_model.py``, 17 tests, 8 of them new)
     - pass
     - with the row rule removed 3 of the new tests fail, with bit 15 taken for every type 1 fails, without the framing condition 1 fails

The locked testbench, unchanged, passed on the patched RTL (bench check) and on the synthesized and routed netlists of release 4.1 (gate-level check) in both configurations, every one of its nine runs at each grade. ``tests/bench/ttd_row_header_tb.sv`` runs four runs against vectors from the model, one of them two tiles in series, as an extra bench of both configurations, where it counts in the coverage and mutant checks. The bench and gate-level checks run the locked testbench alone. ``make check-row-bench`` runs it in Verilator and in the simulator on the patched RTL, where every run passes, and on the release 4.0.1 RTL, where every run must fail and did. ``make check-row-series-netlist`` put the changed tile's routed netlist upstream of the patched RTL, and the series run passed. With the release 4.0.1 netlist upstream it failed at the first slot of block 18, which a row header with hop 6 changes.

The draws of both configurations caught 28 of 30 and 17 of 20. The survivors (0, 23, 95, 105, 111) are release 4.0.1's, answered as the README lists, and 111 has no verdict. Neither draw reaches the new logic, so 15 mutants of the two changed lines were made by hand: 13 on ``row_header`` and ``addressed`` (stuck bits, bit 14 for 15, swapped operators, type compares) and the framing gate were caught. One, the request registers reset by the sample reset instead of the crossing reset, survived and is listed as a weakness. While ``prst_n`` alone is asserted the configuration FIFO's write side is held in reset too, so the mutant can differ only for a header in a strobe slot at the release, where the interface lets the header be taken or ignored. No test written from the interface can catch it, and it was not proved.

Not covered
-----------

- A row header that meets a tile in ``srst_n`` is not simulated. The loss follows from the forwarding of release 4.0.1, which the locked testbench's ``reset_s`` run covers.
- "A tile that receives a row header with hop 0 queues one change" cannot be seen at the ports, because a second change for the same block replaces the first. Only the model's unit test checks it.
- A full queue that drops a row change in one tile while the next takes it is shown on one tile, not in the series.
