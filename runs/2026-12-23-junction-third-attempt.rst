Third attempt at the tile junction
==================================

Global routing of the tile leaves 3 tracks of overflow on three horizontal gcell edges at x = 2880 to 2887 um, y = 1145 to 1173 um, and 4 tracks once the repair after global routing has rerouted its nets. Detailed routing closes them with no violation. Two floorplan changes had been tried before (a placement blockage and a set-back output SRAM, see ``2026-12-23-signoff-pass``). This attempt was aimed at the nets that cross the overflowing edges, and it was judged at global route on a copy of the flow of commit ``df687dd``, with the channel's layout unchanged.

Cause
-----

The output SRAM fills the lower 137 um of the spine's 197 um at its east end, so every net between the spine and the east column or the channels' east pins leaves the spine through the 52 um of rows above it. Metal5 is free over the SRAM, but a net whose cells stand in those rows cannot reach it, because Metal4 is blocked by the SRAM and TopMetal1 has few tracks. A query of the guides in the overflowing gcells of the committed layout found 85 nets there:

- 27 nets of the output buffer to and from the IFFT in the column (write data, tags and queue control)
- 23 configuration nets, each traced through its repair buffers from ``u_config`` to the channels' ``cfg_*`` pins through the plain channel east of the spine
- 19 outputs of the cascade adder, from their registers in the rows above the SRAM to the ``casc_out`` port buffers at the die's east edge, whose pins had been placed level with those rows
- 6 frame tags from ``u_block_framing`` to the column, 4 clock and scan enable nets, and 6 scan chain links and buffer nets

The spine cannot be made taller at the frozen outline: its height is the SRAM and 13 rows, and one more row would take its starting utilization from 48.6% to 47.6%, out of the 52% plus or minus 4 points of the floorplan check.

Trials
------

Both trials change only ``flow/floorplan_ttd_tile.tcl``:

a. The ``casc_out`` pins are kept to the east edge between the bottom and top of the output SRAM, and each cascade output register is placed and locked in the row of its pin, just west of the SRAM's halo. The outputs then cross the SRAM on Metal5, and the adder follows its registers west of the SRAM.
b. As a, and the 52 registers that drive the channels' ``cfg_*`` pins are locked in the same rows, so that the configuration wires also cross the SRAM on Metal5 and turn in the plain channel east of it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Committed
     - Trial a
     - Trial b
   * - Overflow after the first global route (tracks, edges)
     - 3, 3
     - 4, 3
     - 9, 8
   * - Overflow after the repair's reroute (tracks, edges)
     - 4, 4
     - 4, 3
     - 9, 8
   * - Setup slack ``w_slow`` after global route (ns)
     - +1.312
     - +1.230
     - +0.793
   * - Hold slack ``w_fast`` after global route (ns)
     - +0.101
     - +0.101
     - +0.103

Trial a moved the cascade outputs off the overflowing edges, as planned, but the overflow moved to the SRAM's north-east corner (x = 2894 to 2902 um, y = 1123 to 1138 um and 1174 to 1181 um). There the gcells are partly over the SRAM (capacity 23 instead of 26 to 30), and they hold the SRAM's tie cells for its bit 31 pins, the hold buffers of its write data and the first buffers of the configuration nets, which the placer had put in the plain channel beside the corner::

   [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (2880.0, 1152.0) (2908.8, 1180.8) um: 117% of what detailed routing can fill; 0.1% of the die is above 100%.

In trial b the repair still buffered each configuration net, which drives four channels over 1.5 mm, and legalization put the buffers of the Steiner points over the SRAM into the nearest free rows, the rows above the SRAM's east end. Their wires then came back through the overflowing edges, and the longer configuration paths cost 0.44 ns of setup slack::

   [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 9 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (2880.0, 1137.6) (2908.8, 1166.4) um: 119% of what detailed routing can fill; 0.3% of the die is above 100%.

Result
------

Neither trial reached zero, and both lost setup slack, so neither was kept and the flow stays as committed. The overflow of 3 tracks at the first global route (4 after the repair's reroute) stays listed as a weakness in the README, with the cause above. The junction's horizontal tracks are set by the spine's height at the frozen outline, and a change that frees them for one group of nets hands them to the next. Detailed routing of the committed layout closes the junction with no violation.
