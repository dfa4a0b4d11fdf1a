Release 4.3: the clock mux stopped on its own clocks, and a shorter reversed handover
=====================================================================================

Release 4.2 left two faults in the clock mux. A fall of ``mode_sel`` just as the hold count completed reversed a handover that had just started, and the handover out and back cost three ``pclk_w`` and four ``pclk_n`` periods of ``pclk_w`` progress while ``sclk`` already ran fast. The aimed reversal left 20.43 ns of output deadline margin at the specification's grade and 18.22 ns at the 150 MHz grade, against 20 ns, and ``output_overrun`` fired on legal input. And ``prst_n`` cleared the enables of both clock gates asynchronously through ``mux_rst_n``, and the stop of ``srst_n`` cleared the ``pclk_n`` synchronizer from ``pclk_w``, so a fall could meet a gate latch's window and shorten the root's last pulse, at a coefficient SRAM with a write on its port too.

Change
------

The RTL was changed twice before layout.

The first version (``a95731c``) closed the ``pclk_w`` gate and raised the request at one edge, made the ``pclk_w`` gate's enable the second stage of a synchronizer of the ``pclk_n`` enable, took the mux's reset away and stopped it through the handshake of a handover, cleared the processing domain one edge after the mux reported both gates closed, cleared the sample side of the crossings after the processing side, held by ``cross_hold``, and gave the beam a reset synchronizer of its own. Its measured reversal margin was 33.89 and 32.66 ns (40 seeds).

A review of that version and the own tests found four faults (``doc/design_review.rst``, Release 4.3): the request loop never left X in a four-state simulation of the netlist (``check-reset-netlist`` failed with 544 registers unknown), a second ``prst_n`` in the restart window cleared the sample side through the still-low processing crossing reset, a stop that met a handover took most of the 135 ns minimum, and the sign-off's gate-level runs of the channel failed from all ones, where both gates started open with the processing domain out of reset (``ttd_ifft64`` ``bin_order`` at 3 to 10 ns in the all-ones run of each of the 18 items, at both grades).

The second version (``bc87434``), which the release is built from:

- passes ``halt`` to ``pclk_n``, where it closes the ``pclk_n`` gate's register on ``pclk_n``, and withdraws a pending request under a stop once the halt is seen back on ``pclk_w``;
- makes the request register the second stage of its own synchronizer of the closed ``pclk_n`` gate, so a reversal costs at most three ``pclk_n`` and two ``pclk_w`` periods (48.75 ns, 43.33 ns);
- stores the stop state, the closed gates and the processing clear as ones, so a start from all ones is a stopped mux with the clear asserted;
- takes the processing clear, not the processing crossing reset, into the sample crossing reset, and holds the beam off while ``cross_hold`` waits;
- lets the top's RTL assertions check only once their reset has acted.

Its gate-level runs of the channel's synthesized netlist with the new RTL, rebuilt by hand from the sign-off's own command, passed 81 of 81: nine bench runs from all ones, all zeros and seven random starts. The locked bench on the RTL passed 120 of 136 runs; the 16 that fail are ``reset_s`` and ``reset_both`` with seeds 6, 14, 18 and 20, in both modes, which fail the same way on the release 4.2 RTL (below).

Output deadline margin
----------------------

``MARGIN_SEEDS=40 scripts/measure_output_margin.sh`` at each grade, 691 runs a grade, on the RTL of ``bc87434``; every run passed and no assertion fired:

.. list-table::
   :header-rows: 1

   * - Class
     - 4.3, 133 MHz (ns)
     - 4.3, 150 MHz (ns)
     - 4.2, 133 MHz (ns)
     - 4.2, 150 MHz (ns)
   * - ``workload``, ``mode_n``, ``switch``
     - 79.21, 118.34, 79.21
     - 69.92, 107.72, 70.05
     - the same
     - the same
   * - 48 orderings of the release 3.0 review
     - 55.38
     - 48.01
     - 44.69
     - 41.35
   * - bursts of changes, bursts of switches
     - 78.77, 78.76
     - 69.92, 69.93
     - 78.76
     - 69.93
   * - chains of holds
     - 49.33
     - 40.41
     - 32.23
     - 27.08
   * - return from mode N, aimed
     - 58.03
     - 50.65
     - 46.49
     - 41.02
   * - one reversed handover, aimed at slots 19 to 21
     - 41.39
     - 38.22
     - 20.43
     - 18.22

The mux unit test finds the longest pause of the root in a reversal at 75 ns and the most ``pclk_w`` progress lost at 45.0 ns at 133 MHz (40.0 ns at 150 MHz), within the derived 48.75 and 43.33 ns.

Reset timing
------------

From the reset and configuration bench's clear monitor, over 40 falls a run at random phases: the root's last edge is the 3rd ``pclk_w`` edge after a fall in mode W and the 6th or 7th in mode N, and the processing domain is cleared at the 5th and at the 10th or 11th. After the release the clear is withdrawn at the 5th ``pclk_w`` edge and the root's first pulse is the 6th, as in release 4.2. The beam takes block starts from the 3rd ``sclk`` edge after a ``prst_n`` release and from the 5th after an ``srst_n`` release, as in release 4.2.

Layout
------

``make gds views THREADS=8`` at ``bc87434``. The channel's synthesized netlist is unchanged and its GDS is release 4.0.1's (``fb9796aa...``). The tile has 21,895 synthesized cells, and its column's cells set a die of 3243.36 x 2169.72 um. The flow's last report at the 150 MHz grade::

   scene         setup_wns  setup_tns   hold_wns   hold_tns
   w_slow            0.630      0.000      0.357      0.000
   w_fast            3.577      0.000      0.124      0.000
   n_slow            1.774      0.000      0.357      0.000
   shift_fast        4.607      0.000      0.124      0.000

Sign-off
--------

Whole runs with ``--record`` on the layouts built at ``bc87434``, with the configurations of ``6d24cf9``. The channel runs came first; the first tile run at 150 MHz, which counted its channels with the 133 MHz channel run that ended after it (203.27 mW), was run again once each tile named the channel run of its grade (``6d24cf9``)::

   SIGNOFF PASS ttd_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ttd_channel_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ttd_tile: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS ttd_tile_150: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Channel
     - Tile
     - Channel, 150 MHz
     - Tile, 150 MHz
   * - Setup, hold (ns)
     - +1.164, +0.109
     - +1.518, +0.122
     - +0.331, +0.109
     - +0.685, +0.122
   * - Power, mode W, typical corner (mW)
     - 40.50
     - 198.80
     - 45.40
     - 222.86
   * - Static IR drop
     - 0.080%
     - 0.186%
     - 0.090%
     - 0.209%
   * - Mutants, full and control draws
     - 90%, 90%
     - 90%, 90%
     - 90%, 90%
     - 90%, 90%

The tile's draws left survivors 0 (rotator register without reset, proved by ``make prove-unreset``), 26 (``config_ready`` held at 1, for ``make check-coef-backlog``), 27 (``cross_hold`` ignored by the sample crossing reset, caught by ``make check-reset-bench`` since ``41546e8``), 105 (tag queue) and 111 (FFT bank select without reset) at both grades.

An earlier pair of channel runs on the first version of the RTL failed ``gatesim`` in every all-ones run, with ``ttd_ifft64``'s ``bin_order`` assertion 3 to 10 ns into the run (R43-1), and the tile runs of that version were stopped.

Power for the chip's budget, from ``--only power`` runs of ``signoff/ttd_*budget_*.toml``, with each tile's own part (its figure less four times the channel's whole run of the grade) plus four times the channel's budget figure: mode W at the fast corner 246.32 mW (channel 50.22 mW) and 276.11 mW at 150 MHz (56.29 mW), mode N at the typical corner 121.81 mW (24.51 mW) and 136.77 mW (27.52 mW). A first set pointed each tile at the channel's budget run, which is no whole run, so the tile counted the channel by its Liberty view; the set above points each tile at the channel's whole run again (``d7ed253``).

Own checks
----------

``make signoff THREADS=8 SIGNOFF_JOBS=8`` from a clean checkout of the release commit ``149142e``, with ``build/`` empty, rebuilt both levels (channel GDS ``fb9796aa...`` again, tile GDS equal to the one above), ran the four configurations in turn and the own checks of each grade beside them::

   SIGNOFF PASS ttd_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ttd_tile: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS ttd_channel_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ttd_tile_150: 30 passed; not applicable: lock, frozen, rebuilt, faults

Their figures equal those of the runs above, and ``record`` passed against them. ``lock`` had nothing to compare in that checkout and is not applicable there; the runs above compared it and passed.

Own checks of that run: 24 of 25 at the specification's grade and 24 of 25 at the 150 MHz grade; ``make signoff`` therefore ended with exit 2 after 7,911 s. ``check-coef-backlog`` runs both grades whatever the grade of ``make checks``, and fails on its mutant run with seed 2 at the 150 MHz periods, which passes (``signoff/pending``)::

   FAIL  ttd_coef_backlog_tb +seed=2 +verilator+error+limit+1000 at 6.667 ns: pass in 7.5 s

Figures of the own checks on this layout, at 133 and 150 MHz: flat tile setup +1.089 and +0.256 ns, hold +0.083 ns (mode shift, fast corner); pclk skew 0.219 ns in W and N, sclk 0.090 ns, insertion 3.399 and 3.405 ns; capture hold between the roots +0.231 ns; shortest root pulse 3.750 and 3.334 ns; latency 164 in W and N; clear timing +15.488 and +13.822 ns (fast corner, mode W, ``u_channel0`` at ``A_DIN[7]``).

``.ci/run`` passed on clean clones of ``dd8f8af`` (563 s) and ``33d4b0d`` (608 s). ``make check-bad-inputs CHECK_GRADE=133`` on this layout saw all 41 bad inputs fail as they must (exit 0); it was not run at the 150 MHz grade for this release.

Not checked, and weaknesses
---------------------------

- The locked bench's ``reset_s`` and ``reset_both`` runs fail with seeds 6, 14, 18 and 20 in both modes (``casc_out_valid low with the beam on``), on this RTL and on release 4.2's alike. The bench compares an output slot 0.1 ns after it lowers ``srst_n``, which clears the east port registers at once, as the interface gives. The sign-off's draw does not use these seeds.
- From a random power-up state other than all ones the root may pass a few pulses before the stop closes the gates. The RTL's assertions wait for their reset, and the sign-off's gate-level runs pass from three random starts, but nothing proves that every power-up state settles without a pulse under half a ``pclk_w`` period before the reset acts.
- The sign-off's crossing search did not report the ``pclk_n`` enable's return to ``pclk_w`` in release 4.2; it now reports the closed ``pclk_n`` gate into all three ``pclk_w`` synchronizers.
- A reset that falls while a mode handover is under way is not timed by ``make check-clear-timing``; the reset bench simulates it without delays.
