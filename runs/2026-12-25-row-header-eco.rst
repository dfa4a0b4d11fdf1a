Row header: the change of the routed tile
=========================================

Release 4.1 is a functional change of the routed tile of release 4.0.1, made before the masks are cut. Release 4.0.1's RTL and scripts are unchanged, and ``make`` still builds its database byte for byte (channel GDS ``fb9796aa...``, tile ``a6cbe93d...``). The RTL change is ``eco/release_4.1/20-rtl.patch`` on a copy of ``rtl/``, synthesized with the tile's script as the reference of the equivalence check (``make row-synth``, 20,943 cells, 4,218 registers), and ``flow/eco.mk`` makes the changed tile from the routed release 4.0.1 database (``make row``).

``flow/eco_row_header.py`` reads the routed netlist with the Liberty functions of its cells. The four hop bits, traced from their port registers through their buffers, meet in one gate that decodes hop 0 (``_24161_``, ``sg13g2_nor4_1``, net ``_07302_``, read only by ``_24165_``). Among the gates behind the type bits, three nets give types 1 and 2 as (A1 and A2) or B1 (``_07295_``, ``_07312_`` and ``_07296_``). Two ``sg13g2_a21o_1`` gates make the change: ``u_packet_parser.eco_row_kind`` forms types 1 and 2, and ``u_packet_parser.eco_hop_or_row`` forms hop 0, or bit 15 (net ``net24281``, a buffered copy of ``port_data[15]``) with that kind, and drives ``_24165_/B`` in place of ``_07302_``.

Three placements were routed.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Sites
     - Routing
     - Result
   * - 1
     - the two nearest fill runs of 7 sites (9.3 and 20.7 um from the cells joined)
     - the changed nets, other wires free
     - 0 violations, but the router also moved the wires of ``clknet_leaf_47__00308_``, ``net24337`` and ``u_packet_parser.request_valid`` to clear 3 violations beside the new pins
   * - 2
     - as attempt 1
     - the changed nets, every other net's wires held (``FIXED``)
     - stopped: no access point for ``eco_row_kind/B1`` and ``eco_hop_or_row/A1``, which lay under other nets' wires
   * - 3, kept
     - the nearest fill runs of 7 sites with no other net's wire over them on Metal1 or Metal2 (38.5 and 44.5 um, after 4 nearer runs)
     - as attempt 2
     - 0 violations, 0 antenna faults, 0 wiring faults, 7 nets routed and no other wire changed

Each gate takes the place of three fill cells (``fill_4``, ``fill_2``, ``fill_1``) of exactly its width, so no gap is filled again (the fill step placed 0 cells). The stage takes about a minute. From the stage's log on the 150 MHz grade's periods::

   parser w_slow       setup    4.939  hold    0.652      (before)
   parser w_slow       setup    4.424  hold    0.652      (after)
   w_slow       setup    0.794  hold    0.326             (before and after)
   eco: 2 cells added: u_packet_parser.eco_row_kind u_packet_parser.eco_hop_or_row
   eco: 7 nets rerouted: _07295_ _07296_ _07302_ _07312_ net24281 u_packet_parser.hop_or_row u_packet_parser.row_kind

The changed tile's GDS is ``7e5f0871...`` and the channel's is release 4.0.1's. The drawing of the change is ``doc/images/ttd_tile_row_change.png`` (``flow/draw_eco.py``).
