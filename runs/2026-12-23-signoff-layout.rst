Sign-off of the routed levels
=============================

Both levels were taken to GDS with the flow of this day's records on the RTL of commit ``a497965``, and the sign-off command ran on each.

The first whole run of the channel was stopped after 88 minutes. It had spent them building the testbench and the netlist benches in the simulator, and had judged no timing and no layout deck yet. Its power and IR checks could not run at all, because the bench did not build::

   OPEN  power        0 of 1 items passed, 1808 s
           error run: the bench does not build: %Error-IMPURE: tb/ttd_tile_tb.sv:170:35: Unsupported: External variable referenced by non-inlined function/task: 'random32'

That run also judged a layout without port buffers, whose SRAM clock pins shared one leaf (see ``2026-12-23-port-buffers.rst``). The layout checks were then run on their own on the final layouts, with ``--only`` and every check except the bench, coverage, mutants, netlist simulation, power and IR, which need the bench.

A second whole run of the channel, on the final layout and with the bench that now builds, ended in 28 minutes::

   FAIL  mutants      1 of 2 items passed, 1423 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   OPEN  record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ttd_channel: run once with --record, and commit it
   SIGNOFF FAIL ttd_channel (not signed off): 5 passed; failed: mutants, gatesim, equiv, rtl, ...

Apart from the mutants, which are the bench's, and the missing row of ``runs/signoff.csv``, the channel passed every item of the whole run. The bench, coverage, power (51.36 mW at the typical corner) and the static drop (0.10% on VSS, 0.09% on VDD, against 1.5%) all passed. The other failures are rows of ``signoff/pending`` under which nothing fails any more (structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, equiv, rtl and gatesim). Lines from its report::

   drc | deck | ran 862 KLayout rules; markers in .../ttd_channel/drc
   lvs | opens | 0 opens
   routing | rules | 0 violations
   clocks | port_skew/w/slow_1p08V_125C/pclk | 0.082991 ns (at most 0.5), ...; 0 of 4148 port registers over

The tile's first layout check found its GDS wrong. The two mirrored channels stood at the origin with no layout, because the GDS merge had handed the channel's LEF and GDS to KLayout with relative paths, which KLayout takes from the DEF's folder, and it gave no error for the missing files::

   fail gds/cells: 4 cells differ between the GDS and the database: u_channel0 (ttd_channel) is not at (1461.36, 1899.45) in the GDS, ...

``flow/merge_gds.py`` now makes every path absolute, reads the DEF with every macro as an empty cell, fills them from the GDS files in order, so that the kit's cells inside the channel's GDS join the kit's own instead of standing as copies, and fails on any placed cell left empty. Two ports of the tile also kept no buffer (``casc_in_blk`` and ``scan_in[3]``), because the repairs after the tree took out buffers that did not pay. The clock tree stage now marks every buffer on a port net ``dont_touch``.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Channel
     - Tile
   * - Setup slack, worst mode and corner (ns)
     - 0.883
     - 1.488
   * - Hold slack, worst mode and corner (ns)
     - 0.133
     - 0.114
   * - Router violations
     - 0
     - 0
   * - DRC markers
     - 0
     - 0
   * - LVS opens and shorts
     - 0 and 0
     - 0 and 0
   * - Port registers, largest distance from their mean in modes w and n (ns)
     - 0.083
     - 0.031
   * - Clock slew at the registers, typical (ps)
     - 72.7
     - 71.2
   * - Cell area without fill (um2)
     - 546,053
     - 505,015

With the GDS merge mended and the port buffers kept, the tile passed the same checks on its own. DRC ran the kit's 862 rules, with the extra rules, in 100 minutes and found no marker, and LVS compared 90,759 instances, 27,361 nets and 253 ports with no open or short. One LVS item stays open, because the channel's own run does not count as clean while its drc and lvs checks carry the stale pending rows::

   OPEN  lvs          11 of 12 items passed, 471 s
           error inside/ttd_channel: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The merge now writes the GDS without dates, so that a rebuild of an unchanged layout gives the same file and keeps the channel's sign-off valid for the tile. Both levels were rebuilt and gave the same databases, byte for byte.

After the pending rows were brought up to date, ``make signoff`` ran the channel whole once more, on the same GDS file, in 25 minutes::

   PASS  drc          3 of 3 items passed, 1253 s
   OPEN  mutants      1 of 2 items passed, 1108 s
   SIGNOFF OPEN ttd_channel (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, goals, faults

Every check of the channel but the mutants now passes, and the tile's LVS takes the channel as clean from that report.

The tile's whole run followed in 22 minutes, its DRC taking 14 of them on the same GDS file as before::

   PASS  drc          3 of 3 items passed, 852 s
   FAIL  lvs          11 of 12 items passed, 427 s
           fail pending/inside/ttd_channel: nothing fails under the pending row ttd_tile:lvs:inside/ttd_channel: remove the row
   OPEN  levels       0 of 1 items passed, 0 s
           fail ttd_channel: build/signoff/ttd_channel/report.json says OPEN
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL ttd_tile (not signed off): 28 passed; failed: lvs; open: levels, record

The tile's power is 252.92 mW on the workload at the typical corner and its static drop 0.19%. With the stale pending row removed and a run with ``--record``, the tile stands OPEN on the channel's mutants alone. The project's own checks that ``make signoff`` runs after the command all passed (8 of 8).

Every check of the sign-off command ran in the last run of each level. The tile's own sign-off slack rests on the channel's Liberty views, so the flat timing check stands for the timing across the strip boundary.
