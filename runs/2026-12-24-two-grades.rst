Constraints of two speed grades
===============================

The mode constraints of both levels now take the clock periods of a speed grade from four variables, ``PCLK_W_PERIOD``, ``PCLK_N_PERIOD``, ``SCLK_W_PERIOD`` and ``SCLK_N_PERIOD`` (``constraints/ttd_grade.sdc``), with the specification's grade as default. Each sign-off configuration sets all four in every ``[[mode]]`` table: ``signoff/ttd_*_modes.toml`` with 7.5, 11.25, 11.25 and 16.875 ns, and ``signoff/ttd_*_modes_150.toml`` with 6.667, 10.0, 10.0 and 15.0 ns. The flow exports the 150 MHz grade's periods (``FLOW_GRADE`` in the Makefile), and a change of grade redoes every stage. Commit ``ca5bca9``.

Bounds
------

.. list-table::
   :header-rows: 1

   * - Bound
     - Specification's grade (ns)
     - 150 MHz grade (ns)
     - Reason
   * - ``mode_sel``, ``prst_n``, ``srst_n`` into synchronizers and clears
     - 7.5
     - 6.667
     - one ``pclk_w`` period of the grade
   * - Released reset into each crossing reset synchronizer
     - 7.5
     - 6.667
     - one ``pclk_w`` period, shorter than every ``sclk`` period
   * - Configuration FIFO words into ``u_config``
     - 7.5
     - 6.667
     - a word is read two ``pclk`` cycles after its pointer step, so one period is enough
   * - Clock mux handshake between ``pclk_w`` and ``pclk_n``
     - 5.0
     - 5.0
     - below the shortest ``pclk_w`` period of both grades
   * - Gray sample count and FIFO pointers
     - 5.0
     - 5.0
     - below every source period of both grades (6.667 ns and more)

The goals of the new configurations ``signoff/ttd_channel_150.toml`` and ``signoff/ttd_tile_150.toml`` hold the grade's periods: ``period_pclk_ns`` (tile: ``period_pclk_w_ns``) at most 6.667 and ``period_sclk_ns`` at most 10.0.

The goals fail at the slower periods
------------------------------------

``tests/cases/grade_150_slow_periods.toml`` carries the same two goals on the channel with the specification's mode tables. ``signoff run tests/cases/grade_150_slow_periods.toml --only timing,goals`` on the release 3.0 channel layout failed them as it must::

    FAIL  goals        0 of 3 items passed, 0 s
            fail period_pclk_ns: 7.5 (at most 6.667)
            fail period_sclk_ns: 11.25 (at most 10)

The third item is the die area goal of the locked limits, which a run of timing alone does not measure.

Release 2.0 at both grades
--------------------------

With the new constraints, the sign-off's timing of the release 2.0 layouts (commit ``10962dd``) at the specification's grade passed slack as before, and at the 150 MHz grade failed:

.. list-table::
   :header-rows: 1

   * - Level
     - Worst setup, specification's grade (ns)
     - Worst setup, 150 MHz grade (ns)
     - Endpoints that miss at 150 MHz
   * - Channel
     - +0.609
     - -0.224 (W64 twiddle multiply), -0.131 recovery
     - 202 setup, 35 recovery
   * - Tile
     - +0.473
     - -0.360 (into ``u_channel2/prst_n``)
     - 7, and the channel view's own minimum period by 0.303 ns

``runs/2026-12-24-grade-150-paths.rst`` sorts these paths by class.
