Release 1.1: out-of-range delays set to 4096, as a metal-only change
====================================================================

Release 1.0.1 ignores a delay packet whose value is above 4096, so the delay in force stays as it was. From release 1.1 such a packet sets the delay to 4096 at the named block and in the addressed channels, like any other delay packet (specification, section Release 1.1, and the interface chapter, section Delays above 4096 in release 1.1). The change is made on the routed release 1.0.1 tile, rebuilt from its committed files, in the metal and via layers alone. The channel is not touched.

Sources
-------

The frozen RTL, testbench, model and tests stay as they are. ``make eco-sources`` copies them to ``build/eco/src`` and applies six patches in name order:

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``10-model.patch``
     - The model clamps a delay to 4096 and queues it like any other. The ``workload`` case's expected output changes in the 48 slots of block 23, where an all-channel 5000 now sets 4096.
   * - ``20-rtl.patch``
     - ``ttd_packet_parser``: ``take_delay`` loses its range term, and the delay field of the request is 4096 while ``port_data[12]`` is high.
   * - ``30-tb.patch``
     - The bench's model clamps, and the ``packets`` run gets 4096, 4097, 6000 and 8191 for one channel and for all, each at a named block. No case is removed.
   * - ``35-tb-cases.patch``
     - The bench reads its cases from the folder that ``+cases`` names, because the sign-off command runs it from the project's root.
   * - ``40-unit.patch``
     - The parser's unit test checks the same values at the parser's ports.
   * - ``50-model-test.patch``
     - The model's unit test expects the 5000 of its queue case to be taken as 4096, so that the changes named for the next block find the queues full.

``make check-eco-bench`` runs the ``packets`` run of the release 1.1 bench on both RTLs. On the release 1.1 RTL it passes, and on the release 1.0.1 RTL, its bad input, it fails::

   pass  the release 1.1 bench passes on the release 1.1 RTL
   BENCH FAIL: slot 1061: beam: got I -8702 Q -10294, expected I -7140.5 Q -5531.9, error 1561.5 LSB (858 errors)
   pass  the release 1.1 bench fails on the release 1.0.1 RTL, as it must

``make check-eco-units`` runs the model's and the top's unit tests in the copy (``18 passed, 0 failed``).

The change on the layout
------------------------

``flow/eco_release_1.1.py`` reads the routed netlist and DEF of release 1.0.1 and finds the parser's logic by its structure, failing if any cell on the way is not of the expected kind: each request bit's next-state gate (an ``a22oi`` and an inverter), the ``a21oi`` that takes ``port_data[12]`` with the OR of ``port_data[11:0]``, the inverted delay take after it, and the inverted coefficient take. It writes the connection changes onto the nearest spare groups (``build/eco/ttd_tile/edits.txt``)::

   range gate _34683_ pin A1 held low by spare06_low0
   port_data[12] net27151, delay take (inverted) _17141_, coefficient take (inverted) _17134_
   select _17147_: bits 0, 1
   select _17159_: bits 3, 4, 5, 6, 11
   select net28397: bits 2, 7, 8, 9, 10
   spare used spare06_nand2 at 1461.60 1081.08
   spare used spare06_nor2 at 1463.52 1081.08
   spare used spare06_mux2 at 1468.32 1081.08
   spare used spare07_mux2 at 1694.40 1081.08
   spare used spare05_mux2 at 1248.00 1081.08

The OR input of the range gate is held low from a spare tie cell, so a delay header above 4096 is taken. The spare ``nand2`` and ``nor2`` make the clamp, a delay taken with ``port_data[12]`` high and no coefficient taken, and each spare ``mux2`` gives 0 on one of the three select nets of bits 11 to 0 while the clamp is high. ``request[12]`` keeps its select net, so the request carries 4096. The coefficient term keeps the RTL's priority of a coefficient write, which the tile never meets together with a delay header.

``flow/eco_route.tcl`` applies the 33 edits on ``build/ttd_tile/final.odb``, destroys the wires of the 18 nets that a pin left or joined, routes them again incrementally and in detail, and writes ``build/eco/ttd_tile/final.*``. It took 9 seconds. The router left no violation and the antenna check no fault. The nets rerouted:

::

   _17134_ _17139_ _17141_ _17147_ _17159_ eco_clamp eco_clamp_n eco_select0 eco_select1 eco_select2
   net27151 net28397 spare05_low0 spare05_low1 spare06_low0 spare06_low1 spare07_low0 spare07_low1

``_17139_``, the OR of ``port_data[11:0]``, now drives nothing and keeps no wire.

Timing before and after
-----------------------

The flow's own figures on the whole tile did not move (``w_slow`` setup +1.009 ns and ``w_fast`` hold +0.101 ns before and after). Into the parser's request registers (``make eco-report``, ns):

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - w slow
     - 4.600
     - 4.597
     - 0.675
     - 0.675
   * - w fast
     - 8.285
     - 8.284
     - 0.248
     - 0.248
   * - n slow
     - 10.225
     - 10.222
     - 0.675
     - 0.675
   * - n fast
     - 13.910
     - 13.909
     - 0.248
     - 0.248
   * - shift slow
     - 32.700
     - 32.697
     - 0.675
     - 0.675
   * - shift fast
     - 36.385
     - 36.384
     - 0.248
     - 0.248

.. list-table:: Tile, sign-off worst slack in every mode and corner, release 1.0.1 against release 1.1 (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup 1.0.1
     - Setup 1.1
     - Hold 1.0.1
     - Hold 1.1
   * - w
     - slow
     - 0.574
     - 0.574
     - 0.263
     - 0.263
   * - w
     - typical
     - 3.340
     - 3.340
     - 0.161
     - 0.161
   * - w
     - fast
     - 4.477
     - 4.477
     - 0.093
     - 0.093
   * - n
     - slow
     - 3.103
     - 3.103
     - 0.263
     - 0.263
   * - n
     - typical
     - 4.302
     - 4.302
     - 0.161
     - 0.161
   * - n
     - fast
     - 4.555
     - 4.555
     - 0.093
     - 0.093
   * - shift
     - slow
     - 3.103
     - 3.103
     - 0.263
     - 0.263
   * - shift
     - typical
     - 4.608
     - 4.608
     - 0.161
     - 0.161
   * - shift
     - fast
     - 4.743
     - 4.743
     - 0.093
     - 0.093

The worst paths of the tile lie elsewhere, so no worst slack moved. The wire length grew by 1,810 um and the vias by 50.

Sign-off
--------

Both levels were run whole with ``--record``, the channel and then the tile, on the configurations of the change (``signoff/ttd_channel_eco.toml`` and ``signoff/ttd_tile_eco.toml``), commit ``19e1187``. The machine also ran the two runs from clean checkouts beside them (load average 10 to 13 on 15 cores).

::

   ttd_channel:
   OPEN  mutants      1 of 2 items passed, 1508 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   SIGNOFF OPEN ttd_channel (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

   ttd_tile:
   PASS  frozen       7 of 7 items passed, 127 s
   PASS  mutants      2 of 2 items passed, 1461 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF OPEN ttd_tile (not signed off): 30 passed; open: levels; not applicable: rebuilt, faults, record

Each level ends with the rows that release 1.0.1 had: the channel's mutant row and the tile's check of levels, which reads the channel's verdict. ``equiv`` proved the changed layout equal to the patched RTL synthesized again (21,883 cells against 21,792), and ``rtl`` matched it with the patched RTL. ``frozen`` found every cell, the pins and the outline of release 1.0.1 unchanged, and TopMetal1 and the grid above it too. The bench, coverage, mutant and gate-level checks ran the release 1.1 testbench.

.. list-table::
   :header-rows: 1

   * - Figure
     - Channel 1.0.1
     - Channel 1.1
     - Tile 1.0.1
     - Tile 1.1
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - Mutants, full and control draws
     - 25 of 30, 18 of 20
     - 25 of 30, 17 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Power, workload, typical (mW)
     - 52.15
     - 52.13
     - 255.14
     - 255.06
   * - Static drop, worst rail
     - 0.10%
     - 0.10%
     - 0.17%
     - 0.17%

The channel's control draw lost mutant 92 (``ttd_pending_queue``, ``hit[1]`` stuck at 0), whose proof the command left undecided in this run and which earlier runs proved equivalent (verification chapter, section Surviving mutants). The control draw passes at 85% against 70%.

Own checks of the change: ``make check-eco-timing`` gave flat setup +0.633 ns and hold +0.089 ns, pclk skew 0.340 ns and capture hold between the roots +0.149 ns on the changed tile, the same as on release 1.0.1, and ``make check-eco-bench`` and ``make check-eco-units`` passed.

From a clean checkout
---------------------

Commit ``19e1187`` was cloned into a new folder with an empty build folder and run with ``make signoff THREADS=4``, 74 minutes, beside the clean checkout of release 1.0.1. The target built release 1.0.1 from synthesis, applied the change, and signed off the channel and the changed tile with the configurations of the change:

::

   SIGNOFF OPEN ttd_channel (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN ttd_tile (not signed off): 30 passed; open: levels; not applicable: lock, rebuilt, faults
   checks: 12 passed, 0 failed
   pass  the release 1.1 bench passes on the release 1.1 RTL
   pass  the release 1.1 bench fails on the release 1.0.1 RTL, as it must
   flat timing of the tile: PASS
   clock skew and insertion delay of the flat tile: PASS
   scan capture timing of the flat tile: PASS

The record check passed at both levels, and ``frozen`` at the tile. The channel's GDS is byte for byte that of release 1.0.1 (SHA-256 ``805007c549b8a7b6...`` in both clean checkouts), and the changed tile's GDS byte for byte that of the working build (``14aaf618bfc5dab6...``). The commits after ``19e1187`` add the hand-off views of release 1.1, their read-back, the unit-test target of the copy and the parser report, and change no stage of the layout or sign-off file. The same folder, brought to commit ``e0543f9``, then ran ``make handoff check-eco-units check-eco-handoff`` in 50 seconds: the unit tests passed (``18 passed, 0 failed``), the read-back of ``build/handoff/release_1.1`` passed against the sign-off of the changed tile, and the views equal those of the working build.

Commit ``e1f32e5``, which holds all of these targets, was then cloned into another new folder with an empty build folder and run with ``make signoff THREADS=4`` and ``make handoff THREADS=4``, 69 minutes in all, with nothing else running but the continuous integration run for 7 minutes. It gave the same verdicts (28 and 30 checks passed, record and ``frozen`` passing), ``checks: 12 passed, 0 failed``, and every check of the change passing, ``check-eco-units`` and ``check-eco-handoff`` among them. The channel's GDS and the changed tile's GDS are again byte for byte those above, and ``make handoff`` wrote both releases' views.

Not run: a simulation of the changed netlist outside the sign-off command's gate-level runs, and ``signoff run --release``.
