Power for the chip's budget
===========================

Sign-off measures power in mode W at the typical corner, over the whole ``workload`` run: 255.14 mW for the tile with its four channels and 52.15 mW for one channel in the release 1.0.1 whole runs. The chip integrator also needs the worst case. ``make power-figures`` (``scripts/power_corners.py``, commit ``cc5db4d``) gives own figures for the flat tile in modes W and N at the typical, fast and slow corners.

Method
------

The testbench's ``workload`` run (mode W) and ``mode_n`` run (mode N) are simulated without delays on the routed tile netlist, with the routed channel netlist under all four instances. A monitor beside the bench dumps every net of both netlists over one window of sustained traffic: from the first output block whose beam uses a loaded coefficient page (block 6) to the last input slot, 1,468 ``sclk`` cycles, 16.5 us in W and 24.8 us in N. Blocks 0 to 5 are left out because the case never loads coefficient page 0, so the SRAM model returns unknown words for them and over 62,000 nets were unknown in a window from block 0. From block 6 only the 320 unread SRAM output bits are unknown (0.2%). The timer then reads the flat design with each corner's SPEF of both levels, the kit's Liberty of that corner for the cells and the SRAMs, and the mode's constraints, annotates the dump and reports internal, switching and leakage power.

The script fails when a simulation or a timer session fails, a run lacks ``BENCH PASS``, the window cannot be placed, a dump is missing or empty, more than 1% of the dumped bits are unknown at the window's start, more than 1% of the nets get no activity, a clock other than ``tck`` differs from the constraints by more than 1%, or the cell sums differ from the timer's total by more than 0.1%. Its bad input, ``tests/cases/power_rtl_scopes.vcd``, holds only the tile's ports and two RTL module scopes, and fails in ``make check-bad-inputs``:

::

   FAIL  w_typ: 100.0% of the nets have no activity from the dump (158777 of 158841), above 1.0%

Figures
-------

``make power-figures THREADS=4`` on the layouts of commit ``d1b3dad``, about 3 minutes, every net annotated in every scene (mW):

.. list-table::
   :header-rows: 1

   * - Scene
     - Tile's own cells and SRAMs
     - Channel 0
     - Four channels
     - Tile total
     - Of which the ten SRAMs
   * - W, typical
     - 50.38
     - 55.17
     - 220.31
     - 270.69
     - 44.26
   * - W, fast
     - 62.05
     - 68.26
     - 272.58
     - 334.63
     - 57.17
   * - W, slow
     - 42.27
     - 46.11
     - 184.10
     - 226.37
     - 37.19
   * - N, typical
     - 33.72
     - 36.78
     - 146.88
     - 180.59
     - 29.51
   * - N, slow
     - 28.30
     - 30.75
     - 122.77
     - 151.07
     - 24.80

Mode N draws 0.667 of mode W's power, the same energy a sample at two thirds of the clock, and the fast corner draws 1.236 times the typical. Leakage is below 0.2 mW in every scene. The first run of the script, on the release 1.0 layouts without spares, gave 272.04, 336.26 and 181.51 mW for W typical, W fast and N typical.

Against sign-off
----------------

The window is not sign-off's measure, which averages the whole run with its resets and idle slots. A dump of the whole run (``--whole-run``) gave 213.57 mW in W at the typical corner on the release 1.0 layouts, and 218.78 mW from a random start state, against sign-off's 252 to 256 mW. By cell type, for channel 0 against sign-off's own report of the channel, the SRAMs agree exactly (7.209 mW), the clock tree within 1% and the other logic within 0 to 18%, but the scan flip-flops (``sg13g2_sdfrbpq``) differ: 19.45 mW here against 27.66 mW at sign-off, 1.42 times as much. The activity is not the cause, because on one FFT register the pin activities agree within 0.04%. With the same activity on one ``sg13g2_sdfrbpq_1``, the project's timer gives 4.93 uW and OpenSTA 3.1.0 gives 7.14 uW, about 1.44 times as much at all three corners. The cell's internal power on ``CLK`` is given in many tables under ``when`` conditions of ``D``, ``SCD``, ``SCE`` and ``Q``, and the two timers likely weigh them differently, but this was not shown. Scaling the scan flip-flops by 1.42 brings the whole-run figure to 259.2 mW, within 1.1% of sign-off. On that reading the budget figures are about 19% higher: about 323 mW in W at the typical corner, 399 mW in W at the fast corner and 216 mW in N at the typical corner. The integration notes tell the integrator to budget with the higher figure.

Not run: mode N at the fast corner (the script supports it with ``POWER_SCENES``), a corner with fast transistors at high temperature, which the kit does not have, and any power with glitches.
