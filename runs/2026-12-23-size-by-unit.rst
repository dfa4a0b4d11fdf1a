Size by unit and the corrected plan
===================================

The requirements estimate about 17,000 cells for a channel and 15,000 for the top, 83,000 in all. Synthesis of the frozen RTL gives 28,232 cells a channel and 21,792 in the tile, 134,720 in all, with the same figures in every rebuild since the freeze. FFT length 64 is the only length that keeps the function (specification, Size), so the planned size is corrected to the measured one and is no longer listed as a miss in ``signoff/pending``. The locked cell ceilings (34,000 a channel, 30,000 for the tile) are twice each level's estimate by intent, because synthesis settings alone move the count by about half, so their two rows left the pending list too.

``scripts/size_by_unit.py`` counts the frozen netlists ``build/ttd_channel/synth.v`` and ``build/ttd_tile/synth.v`` by unit (``make size-table``) and writes the tables of the specification (``doc/size_by_unit.rst``). Its totals equal the synthesis reports exactly, cell type by cell type, and it stops on a netlist line that it cannot read (bad input ``tests/cases/netlist_cut_pin.v`` in ``make check-bad-inputs``)::

   FAIL  tests/cases/netlist_cut_pin.v line 23: cannot parse pin line

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Flip-flops
     - Combinational
     - Synthesized
     - Largest units
   * - ``ttd_channel``
     - about 17,000
     - 4,286
     - 23,946
     - 28,232
     - FFT 14,270, rotator 7,588, calibration 5,640
   * - ``ttd_tile`` without channels
     - about 15,000
     - 4,231
     - 17,561
     - 21,792
     - IFFT 18,715
   * - Tile with four channels
     - about 83,000
     - 21,375
     - 113,345
     - 134,720
     -

The difference lies in the transforms and the complex multipliers. The three complex multipliers of a channel (calibration and the FFT's two twiddle multiplies) hold 13,700 cells, and the IFFT's two twiddle multiplies 11,189. Unnamed gates are counted with the unit of the nearest named cell in their fan-out. That rule leaves four tie cells a level unattributed, and it is a convention, not a split of the RTL.

Placement adds clock tree, repair, hold and antenna cells: 158,167 cells are placed in all (first-placement and sign-off records).
