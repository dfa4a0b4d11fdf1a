Interface
=========

This chapter gives everything that is seen at the ports of the tile (``ttd_tile``) and of the element channel partition (``ttd_channel``): the ports, the stream and packet formats, the resets and the outcome wherever two requests meet on one resource. The function behind it is described in the specification.

Tile ports
----------

Every data port is synchronous to ``sclk``. Input budgets count from the mean clock arrival at the port registers and are the same absolute figures in modes W and N.

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 52

   * - Port
     - Dir
     - Edge
     - Description
   * - ``elem0_i[15:0]`` to ``elem3_i[15:0]``
     - in
     - west
     - In-phase sample of element 0 to 3, two's complement. Input delay 0.5 ns min, 4.5 ns max.
   * - ``elem0_q[15:0]`` to ``elem3_q[15:0]``
     - in
     - west
     - Quadrature sample, as above.
   * - ``elem0_valid`` to ``elem3_valid``
     - in
     - west
     - Sample valid. A sample without valid is taken as zero. The slot still counts.
   * - ``casc_in_data[31:0]``
     - in
     - west
     - Upstream running sum (I in bits 31 to 16, Q in bits 15 to 0) or a packet word. Input delay 0.5 ns min, 5.5 ns max.
   * - ``casc_in_valid``
     - in
     - west
     - Upstream word valid.
   * - ``casc_in_pkt``
     - in
     - west
     - The word is a packet word.
   * - ``casc_in_blk``
     - in
     - west
     - Block strobe. Marks the first new sample of a block, on the cascade and on the four element streams in the same cycle.
   * - ``casc_out_data[31:0]``
     - out
     - east
     - Running sum with this tile's beam added, or a forwarded packet word. Output delay 0 ns min, 5.0 ns max.
   * - ``casc_out_valid``, ``casc_out_pkt``, ``casc_out_blk``
     - out
     - east
     - Valid, packet flag and block strobe of the output word.
   * - ``pclk_w``
     - in
     - north
     - Processing clock for mode W, 133.33 MHz, or 150 MHz at the 150 MHz grade, which release 3.0 added.
   * - ``pclk_n``
     - in
     - north
     - Processing clock for mode N, 88.89 MHz, or 100 MHz at the 150 MHz grade.
   * - ``sclk``
     - in
     - north
     - Sample clock, 88.89 MHz in mode W and 59.26 MHz in mode N (100 and 66.67 MHz at the 150 MHz grade), asynchronous to both processing clocks.
   * - ``tck``
     - in
     - north
     - Test clock, 25 MHz. Drives both clock roots while ``test_mode`` is high.
   * - ``mode_sel``
     - in
     - north
     - Processing clock select, 0 for ``pclk_w`` and 1 for ``pclk_n``. Asynchronous, may change at any time.
   * - ``prst_n``
     - in
     - north
     - Processing reset, active low. Stops the processing root through the clock mux, then clears the processing domain (section Resets).
   * - ``srst_n``
     - in
     - north
     - Sample reset, active low, asynchronous assertion. Also stops the processing root and clears the processing domain (section Resets).
   * - ``test_mode``
     - in
     - north
     - Scan test. Puts ``tck`` on both clock roots and holds every reset inactive. Static during operation.
   * - ``scan_en``
     - in
     - north
     - Scan shift enable. Also opens every clock gate.
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - north
     - Scan chains. Chains 0 to 3 are the tile's own, and chain 4 + 4c + j is chain j of element channel c. Shifted on ``tck``. Tied low in the RTL and connected when the chains are stitched.

Element channel ports
---------------------

The four channel instances are ``u_channel0`` to ``u_channel3``. Inputs from the tile are driven by tile registers, ``blk_start`` through one AND gate, and every channel output leaves from a register at the channel boundary.

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 52

   * - Port
     - Dir
     - Edge
     - Description
   * - ``sclk``
     - in
     - east
     - Sample clock root, ``tck`` in scan test.
   * - ``pclk``
     - in
     - east
     - Processing clock root (``pclk_w`` or ``pclk_n`` through the glitch-free mux), ``tck`` in scan test.
   * - ``srst_n``
     - in
     - east
     - Sample-side reset of the channel, synchronous release on ``sclk``. Asserted while either tile reset is asserted, and only while the processing clock is stopped. Released two ``sclk`` edges after the tile's sample reset and ``prst_n`` are both high, independently of the channel's ``prst_n``.
   * - ``prst_n``
     - in
     - east
     - Processing-side reset of the channel, asserted while either tile reset is asserted and released on a ``pclk`` edge. It clears the channel's reset stage at once, and the stage clears every ``pclk`` register of the channel. The stage releases them one ``pclk`` cycle after ``prst_n`` rises, which is at least two cycles before the tile can drive ``frame_start`` or a ``cfg_*`` write.
   * - ``elem_i[15:0]``, ``elem_q[15:0]``, ``elem_valid``
     - in
     - west
     - Element sample straight from the tile's west ports.
   * - ``blk_start``
     - in
     - west
     - Block start from the tile's framing. High for one ``sclk`` cycle, one cycle after the block's first new sample was on ``elem_*``, and only for a block whose first sample the channel's west registers took, because the channel's ``srst_n`` was already released at the edge that captured it.
   * - ``frame_start``
     - in
     - east
     - Start of a frame, one ``pclk`` cycle. Frames start at least 66 ``pclk`` cycles apart.
   * - ``frame_tag[7:0]``
     - in
     - east
     - Block number of the frame, valid with ``frame_start``.
   * - ``cfg_delay_we``, ``cfg_delay[12:0]``
     - in
     - east
     - Delay change for this channel, in 1/256 sample (0 to 4096), applied at block ``cfg_block``.
   * - ``cfg_page_we``, ``cfg_page[1:0]``
     - in
     - east
     - Coefficient page change for this channel, applied at block ``cfg_block``.
   * - ``cfg_block[7:0]``
     - in
     - east
     - Block number at which a delay or page change takes effect.
   * - ``cfg_coef_we``, ``cfg_coef_addr[7:0]``, ``cfg_coef_data[31:0]``
     - in
     - east
     - Coefficient write: page in address bits 7 and 6, bin in bits 5 to 0, I in data bits 31 to 16 and Q in bits 15 to 0.
   * - ``bin_valid``
     - out
     - east
     - A bin of the current output frame is on ``bin_i``, ``bin_q`` and ``bin_index``.
   * - ``bin_index[5:0]``
     - out
     - east
     - Bin number k in natural order. Bins leave in bit-reversed order.
   * - ``bin_i[17:0]``, ``bin_q[17:0]``
     - out
     - east
     - Calibrated and rotated bin, two's complement.
   * - ``test_mode``
     - in
     - east
     - Scan test, from the tile's ``test_mode``. Holds the processing reset of the channel inactive. Static during operation.
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - east
     - Scan enable and chains. Chain 0 holds the ``sclk`` registers and chains 1 to 3 the ``pclk`` registers.

Packets and configuration
-------------------------

A word with ``casc_in_pkt`` high is a packet word. Every tile forwards every packet word in its delayed slot. The packet header fields are as follows, and bits that no field names must be sent as 0:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 31:28
     - type
     - 1 delay, 2 page, 3 coefficient write. Other types are forwarded unchanged and otherwise ignored.
   * - 27:24
     - hop
     - The tile acts on a header with hop 0, and from release 4.1 on a delay or page header with ``row`` set whatever its hop. A header of type 1 to 3 is always forwarded with hop - 1 (mod 16), so a row holds at most 16 tiles.
   * - 23
     - all
     - The change applies to all four channels.
   * - 22:21
     - channel
     - Channel addressed when ``all`` is 0.
   * - 20:16
     - ahead
     - Delay and page: the change takes effect in the block that starts at the ahead-th block start of the tile's framing after the packet's slot (1 to 31). A header with ahead 0 is ignored.
   * - 15
     - row
     - Delay and page, from release 4.1: every tile that the header passes acts on it, under the same ``all``, ``channel`` and ``ahead`` rules. In a coefficient header and in a header of any other type the bit changes nothing.
   * - 12:0
     - delay
     - Delay packet: delay in 1/256 sample. A value above 4096 sets 4096 from release 1.1 and is ignored in release 1.0.1.
   * - 1:0
     - page
     - Page packet: the new page.
   * - 7:0
     - address
     - Coefficient write: page in bits 7:6 and bin in bits 5:0.

A coefficient write is two words: the header and, in the next slot, a packet word with the coefficient (I in bits 31 to 16, Q in 15 to 0), which is forwarded unchanged. The packet word in the slot directly after any type 3 header is its data word, whoever the header addresses. If that slot holds no packet word, the write is dropped and the next packet word is a header. A coefficient write obeys ``all`` and ``channel`` and has no ``ahead``. A word with ``casc_in_pkt`` high is a packet word whatever ``casc_in_valid`` is, and it leaves with ``casc_out_valid`` high. A tile ignores packets that arrive before its framing starts, while its processing side is in reset, and from the release of either reset until its block 0 starts. A packet in the slot of a block strobe belongs to the block that starts there, so ahead 1 names the next block.

The top parses packets on ``sclk``, turns ``ahead`` into the block tag of the named block, and passes each accepted change through an asynchronous FIFO to ``pclk``, where it drives the ``cfg_*`` ports of the addressed channels. Each channel keeps a pending queue of two entries for its delay and two for its page:

- a change for a block that already has an entry in the queue replaces that entry's value (the later packet wins, also between a channel packet and an all-channel packet);
- otherwise it takes a free entry, and if both are taken it is dropped;
- every entry is compared with the tag of the frame whose bins enter calibration, and a matching entry becomes the active value for that whole frame and is freed.

So changes may arrive in any block order. Delay and page reset to 0.

A change reaches its channel's queue at most 16 slots after its packet's slot. The frame of block b takes its delay and page, and reads its coefficients, between 64 and 96 slots after block b's strobe, and a change stays pending from its arrival until then. At most two changes of one field of one channel can be pending, and a third is dropped. Changes are rare in use (a beam update every few thousand blocks), so two entries are enough, but a host that sends changes in consecutive blocks must count them as pending until 96 slots after their named block's strobe. Note that the models and the testbench treat a write or a change that lands between 32 and 163 slots after a block's strobe as uncertain for that block, which covers this window with margin.

A coefficient write goes to the coefficient SRAM at once. A write to the address that the calibration reads in the same cycle is held for one cycle, so a bin read before the write uses the old coefficient and a bin read later the new one. A write to the active page during traffic therefore takes effect at a bin that depends on the clock phase. The coefficient table is not reset and must be loaded before the beam is used.

Delays above 4096 in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0.1 ignores a delay header whose value is above 4096. The header is forwarded with hop - 1 like every delay header, nothing is queued, and the delay in force in each channel stays as it was. From release 1.1 the tile takes such a header like any other delay header and queues the delay 4096 for the named block in the addressed channels. It needs hop 0, an ``ahead`` of 1 or more and started framing, as every delay header does. It replaces a pending change for the same block or takes a free entry, and it is dropped when both entries are taken. ``cfg_delay`` carries 4096, and no value above 4096 reaches the channel ports in either release. The forwarded header keeps its value, and each downstream tile applies the rule of its own release. If you need the same outcome from tiles of both releases in one row, send no value above 4096.

Row headers in release 4.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 4.1 bit 15 of a delay or page header is ``row``. A tile acts on such a header whatever its hop, under the same rules as on a header with hop 0: it needs started framing and a processing side out of reset, an ``ahead`` of 1 or more, and it takes ``all`` and ``channel`` as given. The header is forwarded with hop - 1 and bit 15 kept, like every header of type 1 to 3, so every tile downstream acts on it too. A tile that receives a row header with hop 0 queues one change, not two. Bit 15 of a coefficient header and of a header of any other type changes nothing, and a header with bit 15 clear behaves as in release 4.0.1, cycle for cycle, with the latency of 164 ``sclk`` in both modes.

Every tile delays packets and block strobes by the same 164 slots, so a row header keeps its slot relative to the strobes along the row, and ``ahead`` names the same block of the beam in every tile. One row header therefore changes the delay or page of every tile of a row at the same block, which is how you move a whole row to a new calibration page at a temperature step or a band change, or set one delay in every element for a boresight test. This holds across a switch between modes W and N, because every tile of a row takes the same ``sclk`` and counts blocks in slots. A row still holds at most 16 tiles: in a longer row a hop-addressed header, and so every coefficient write, also acts in the tiles 16 places further on.

A tile forwards nothing while its ``srst_n`` is asserted. A row header that reaches such a tile, or that is still inside its cascade delay when ``srst_n`` falls, changes only the tiles upstream of it. While ``prst_n`` alone is asserted the tile forwards the header and ignores it, and its ``casc_out_blk`` strobes go on, because the block counter runs on ``srst_n`` alone. After the release of either reset a tile ignores headers until its block 0 starts, and a header in the slot of a block start near the release (section Resets) is taken exactly when that block start becomes block 0. Send a tile that was reset its changes again, by hop-addressed headers, once its block 0 has started.

Each tile queues a row header's change in its own pending queues, so the queue rules hold tile by tile. A tile whose queue for the field already holds two changes for other blocks drops the row header's change, while tiles with a free entry take it. A host that mixes hop-addressed and row changes must count the pending changes of every tile, and a row change for a block that already has a pending hop-addressed change in some tile replaces that change there, because the later packet wins.

A tile before release 4.1 reads bit 15 as unused and acts on a row header only where its hop is 0. In a row that mixes releases, a row header changes the release 4.1 tiles and at most one older tile, the one at the header's hop. Send hop-addressed headers to the older tiles, or give every tile of the row release 4.1. Bit 15 was not reserved before release 4.1, so check that your host sends it as 0 in every delay and page header that should address one tile.

Resets
------

``prst_n`` resets the processing domain and ``srst_n`` the sample domain, and both are held inactive while ``test_mode`` is high. ``srst_n`` clears the sample domain at once. Either reset stops the processing root before the processing domain is cleared. The fall passes two ``pclk_w`` stages, and the clock mux then closes each of its gates on the gate's own clock. In mode W the root's last pulse is the third ``pclk_w`` edge after the fall, or the fourth if the fall meets an edge, and the processing domain is cleared two ``pclk_w`` edges later. In mode N the mux passes a halt to ``pclk_n`` at the third ``pclk_w`` edge after the fall, the ``pclk_n`` gate closes at the third ``pclk_n`` edge after that, and the processing domain is cleared at the fourth ``pclk_w`` edge after the gate has closed. A root edge that passed the mux before the stop has then reached every sink, the coefficient SRAMs included, before any processing register is cleared, and no gate enable changes at a time that its own clock does not set. A stop that has begun ends in the clear even when the reset is released before. After a ``prst_n`` pulse shorter than the stop, which is shorter than the minimum below, the beam can come back for one to three slots, with the right words, before the clear turns it off again. ``pclk_w`` must therefore run whenever either reset falls, and ``pclk_n`` whenever the root is on it or a handover is under way.

Every crossing is reset as a whole: both of its sides are held while either reset is asserted. The sample side of the crossings is cleared only with or after the processing side. Under ``srst_n`` it is cleared together with the processing side, at a time that the processing root sets while ``sclk`` still runs. That does no harm, because the sample domain is already in reset, the beam and the east port registers are off, and after the release every overlap address is written again before it is read. Under ``prst_n`` alone it is cleared through two ``sclk`` stages after the processing side, and the request is held, with the beam off, until the sample side is in reset, so it is cleared even when ``prst_n`` rises before the stop has ended. No sample register that the processing side reads is therefore cleared while that side runs.

Each reset is released through synchronizers in the domains that it resets, so you need not release it on a clock edge, and the two sides of a crossing leave reset in no fixed order. The sample reset leaves two ``sclk`` edges after ``srst_n`` rises. The sample side of the crossings leaves two ``sclk`` edges after the sample reset and ``prst_n`` are both high, whatever the processing side does. The clock mux is asked to run two ``pclk_w`` edges after ``prst_n`` and the sample reset are both high, and the root's first pulse on ``pclk_w`` is the fourth ``pclk_w`` edge after that. The processing clear is withdrawn one ``pclk_w`` edge before that pulse, and the processing side leaves reset two root edges after the clear is withdrawn. A stop that has not ended by then ends first.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
   * - ``srst_n`` alone
     - Clears the sample domain at once: the cascade's west port register, the cascade delay, the packet parser's stream state, the block counter and the east port registers, so ``casc_out_*`` are low while it is asserted. The processing root stops as for ``prst_n``, and when the processing domain is cleared, the processing side of every crossing, the channels' processing resets and the sample side of every crossing (element west registers, overlap writes, sample count, output buffer read, parser requests, configuration FIFO write side) are cleared, so the processing logic restarts too. After the release the cascade's west port register takes the first word at the third ``sclk`` edge after the release, or at the fourth if the release meets an edge. Words before it are dropped, and ``casc_out_valid`` stays low until that word leaves, L slots later.
   * - ``prst_n`` alone
     - Stops the processing root and clears the processing domain (above), and clears the sample side of every crossing two ``sclk`` edges after the processing side. The east port registers drive no beam from the third ``sclk`` edge after the fall, or from the fourth if the fall meets an edge. The last beam sample is read up to two ``pclk_w`` periods and one ``sclk`` period after the fall (26.25 ns in mode W, 23.33 ns at the 150 MHz grade), and every switch ordering leaves more output deadline margin than that (specification, section Release 3.0), so every beam sample that leaves was written before the fall. The cascade delay keeps running: the tile passes the delayed upstream words and forwards packets, with the beam off, and ignores packets addressed to it.
   * - both
     - Clears everything, with the outputs and the first word as for ``srst_n`` alone. The processing root stops as for ``prst_n`` alone.

After ``srst_n`` the next strobe on ``casc_in_blk`` becomes block 0. After ``prst_n`` alone, block 0 is the next block start of the tile's own framing, which keeps running. A block start close to the release can be missed, and block 0 is then the next block start, 48 slots later. Below, a block start at edge k is one whose strobe the west port registers take at the k-th ``sclk`` edge after the release:

- After ``srst_n``, alone or with ``prst_n``, the block counter misses a strobe at edges 1 and 2 and takes one from edge 3, and the beam takes a block start from edge 5.
- After ``prst_n`` alone the beam takes a block start from edge 3.
- Each figure is one edge later for each synchronizer whose input meets its clock edge.

A block start within 8 slots of the release may therefore become block 0 or be missed, and one that comes later always becomes block 0. After ``srst_n`` a strobe that the block counter takes and the beam misses starts the framing, so ``casc_out_blk`` marks that block 164 slots later, while the beam, and the block count that headers name, start at the following block start. No output word is wrong: that block leaves with the beam off and the upstream words as they came. The beam stays off until block 0's first sample is due at the output.

Each reset must be held low for at least 135 ns (eight ``sclk`` cycles in mode N at the specification's grade, nine at the 150 MHz grade): three cycles of the slowest clock for its own synchronizer, and the two ``pclk_w`` stages that take the stop. Once they have taken it, the stop, the clears and the crossing handshakes run to their end whatever the reset does. No port accepts a transfer while the logic behind it is in reset. The coefficient table is not reset. A coefficient write that is in flight when ``prst_n`` falls, including one held for a read of its address, either lands or is lost, and no other address changes.

Where requests meet
-------------------

These are the places where two requests can meet on one address or resource and the outcome is seen at the ports. The places inside a level are listed in :doc:`channel` and :doc:`top`.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Resource
     - Requests
     - Outcome
   * - coefficient table entry
     - a coefficient write and the calibration read of the same address in one cycle
     - The write is held one cycle. The bin read in that cycle uses the old coefficient and later bins the new one.
   * - pending queue of one field of one channel
     - two changes for the same block
     - The later packet wins, also between a channel and an all-channel packet.
   * - pending queue of one field of one channel
     - a third change while two others are pending
     - The third change is dropped.
   * - pending queues of one channel
     - a delay change and a page change for the same block
     - Both apply, since the fields have their own queues.
   * - block numbering
     - a packet in the slot of a block strobe
     - The packet belongs to the block that starts in that slot.
   * - block numbering
     - a block start near the release of a reset (section Resets)
     - It becomes block 0, or it is missed and the next block start is block 0. After ``srst_n`` a missed strobe can still start the framing, and ``casc_out_blk`` then marks a block that leaves with the beam off.
   * - configuration
     - a packet addressed to the tile before framing starts, while its processing side is in reset, or from the release of either reset until its block 0 starts
     - The packet is forwarded and otherwise ignored. A row header (release 4.1) is addressed to every tile, so such a tile forwards it and ignores it while the other tiles act on it.
   * - pending queue of one field of one channel
     - a row header and a hop-addressed header for the same block (release 4.1)
     - The later packet wins, in each tile.
   * - pending queue of one field of one channel
     - a row header while two changes for other blocks are pending (release 4.1)
     - The row header's change is dropped in that tile and taken in tiles with a free entry.
   * - decode of one header
     - a row header with hop 0 (release 4.1)
     - One change is queued, as for any header with hop 0.
   * - forwarding along a row
     - a row header and a tile of the row whose ``srst_n`` is asserted (release 4.1)
     - The header stops at that tile and changes only the tiles upstream of it.
   * - output slot
     - a packet word and the tile's beam sample for the same slot
     - The packet word is forwarded and the beam sample is dropped.
