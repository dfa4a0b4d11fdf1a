Row header: specification and review
====================================

Release 4.1 adds the row header: bit 15 of a delay or page header makes every tile of a row act on it, whatever its hop (specification, section Release 4.1). The function was written down before any design work: the header table, the section Row headers in release 4.1 and the table of requests that meet in ``doc/interface.rst``, the specification's section Release 4.1, and the model (``model/ttd_model.py``, which takes row headers unless ``row_headers`` is False). ``python3 model/gen_cases.py`` in a copy wrote every case file of ``tests/cases`` byte for byte as before, because no locked case sets bit 15.

The interface gives the row rule, its meetings with other requests and what a row that mixes releases does. The model takes row headers unless ``row_headers`` is False, and every case file of ``tests/cases`` comes out unchanged. A reviewer who had no part in the change worked 25 cases through the plan with the requirements and the plan alone. Eight findings followed (``doc/design_review.rst``, Release 4.1), two of them high: a row of 17 tiles lets hop-addressed headers and coefficient writes act twice, so rows stay at 16 tiles, and a tile in ``srst_n`` stops a row header from reaching the tiles downstream, which the interface had not said. The other six were gaps and wording (the strobes during ``prst_n`` alone, the slot of a coefficient data word, the block count of ``ahead``, the reserved bits), each fixed in the interface.

.. list-table:: Findings
   :header-rows: 1

   * - Finding
     - Severity
     - Case
     - Fix in the interface
   * - R41-1
     - high
     - row of 17 tiles: tile 16 sees every hop-addressed header meant for tile 0
     - rows stay at 16 tiles
   * - R41-2
     - high
     - tile 6 in ``srst_n``: tiles 7 to 15 never see the row header
     - the header stops at a tile in ``srst_n``
   * - R41-3
     - medium
     - a row header in a strobe slot within 8 slots of a tile's release
     - taken or ignored with that strobe; resend by hop-addressed headers
   * - R41-4
     - medium
     - ``casc_out_blk`` during ``prst_n`` alone not given
     - the strobes go on (block counter on ``srst_n`` alone, as the RTL has it)
   * - R41-5
     - medium
     - a type 3 header, then a sum word, then a row header
     - the data word is the packet word in the slot directly after the header, as the RTL and the model have it
   * - R41-6
     - low
     - ``ahead`` read as strobes at the port
     - block starts of the tile's own framing
   * - R41-7
     - low
     - "acts once" read as one tile
     - one change queued in a tile
   * - R41-8
     - low
     - bit 15 was never reserved
     - unnamed bits are sent as 0; check the host

The reviewer's W to N case holds if every tile of a row takes the same ``sclk``, which the interface now states. R41-4 and R41-5 were settled against the RTL (``rtl/ttd_block_framing.sv`` keeps ``started`` and the slot count on the sample reset alone, and ``rtl/ttd_packet_parser.sv`` takes a data word only in the slot after its header). Four of the findings (R41-2 to R41-5) were gaps that existed before release 4.1, which the row header makes row-wide.
