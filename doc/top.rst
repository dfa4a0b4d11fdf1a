Tile top
========

The tile top (``ttd_tile``) holds the four element channels and everything around them: the clock roots and reset synchronizers, the block framing, the bin sum, the inverse FFT, the output buffer, the cascade delay and add, and the packet parser with its configuration path. Element samples go straight from the west ports to the channels, and every other port is registered in the top. This chapter describes each top unit at register level, the fixed latencies that make L = 164, and the outcome wherever two requests meet on one resource.

Units and domains
-----------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Reset
   * - ``u_clocking``
     - ``ttd_clocking``
     - all
     - ``prst_n``, ``srst_n``
   * - ``u_block_framing``
     - ``ttd_block_framing``
     - ``sclk``, ``pclk``
     - sample, sample crossing, processing crossing
   * - ``u_channel0`` to ``u_channel3``
     - ``ttd_channel``
     - ``sclk``, ``pclk``
     - sample crossing, processing crossing
   * - ``u_bin_sum``
     - ``ttd_bin_sum``
     - ``pclk``
     - processing crossing
   * - ``u_ifft``
     - ``ttd_ifft64``
     - ``pclk``
     - processing crossing
   * - ``u_output_buffer``
     - ``ttd_output_buffer``
     - ``pclk`` write, ``sclk`` read
     - processing crossing, sample crossing
   * - ``u_cascade_delay``
     - ``ttd_cascade_delay``
     - ``sclk``
     - sample
   * - ``u_cascade_add``
     - ``ttd_cascade_add``
     - ``sclk``
     - sample
   * - ``u_packet_parser``
     - ``ttd_packet_parser``
     - ``sclk``
     - sample, sample crossing
   * - ``u_config_fifo``
     - ``ttd_async_fifo``
     - ``sclk`` write, ``pclk`` read
     - sample crossing, processing crossing
   * - ``u_config``
     - ``ttd_config``
     - ``pclk``
     - processing crossing

In this chapter ``sclk`` and ``pclk`` mean the two roots after the test muxes. Every register has an asynchronous active-low reset of its own domain, except the read capture register inside ``ttd_sram_2p``, the registers of the clock mux, and the ``root_stop``, ``process_clear``, ``cross_hold`` and ``u_sample_cross_sync`` registers of the clocking block.

Clocking and resets
-------------------

The processing root is made in ``u_clocking.u_pclk_mux`` (``ttd_clock_mux``) from two clock gates (``u_gate_w`` and ``u_gate_n``, test enable tied low) and the kit OR gate ``u_or``. The decision is taken on ``pclk_w`` alone. ``mode_sel`` is synchronized there (``u_sync_w``), and these registers follow:

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Function
   * - ``held_count``, ``select_held``
     - ``pclk_w``
     - ``held_count`` counts the cycles for which the synchronized select has stood at 1, and ``select_held`` is set at the edge at which it reaches ``HOLD_CYCLES`` (128). Both clear while the select is 0 or a stop is asked for. Only ``select_held`` with the select still at 1 (``follow_n``) asks for ``pclk_n``.
   * - ``halt``
     - ``pclk_w``
     - Set by ``stop_request`` (``root_stop[1]``) and held until ``stopped`` is set, so a stop that has begun always ends with both gates closed.
   * - ``idle_gate``, ``hold_w``
     - ``pclk_w``
     - A synchronizer of the closed ``pclk_n`` gate whose second stage holds ``u_gate_w`` closed. ``hold_w`` is clear only while ``pclk_n`` is seen closed, no stop is asked for, ``stopped`` is clear, ``follow_n`` is 0 and no request to ``pclk_n`` is pending.
   * - ``idle_request``, ``request_n``
     - ``pclk_w``
     - A synchronizer of the closed ``pclk_n`` gate whose second stage asks ``pclk_n`` to open. ``request_n`` is set at the edge at which ``hold_w`` is set, when ``follow_n`` is 1, no stop is asked for and ``u_sync_idle`` shows ``pclk_n`` closed. It is withdrawn at the edge after ``idle_request`` shows ``pclk_n`` open once ``follow_n`` is 0, or under a stop once ``halt_seen`` shows that ``pclk_n`` has taken the halt.
   * - ``u_sync_idle.q``
     - ``pclk_w``
     - The closed ``pclk_n`` gate through two stages.
   * - ``request_seen``, ``closed_n``
     - ``pclk_n``
     - ``request_n`` through two stages, whose second stage holds ``u_gate_n`` closed unless the request is seen and no halt is.
   * - ``u_sync_halt.q``, ``u_sync_halted.q``
     - ``pclk_n``, ``pclk_w``
     - ``halt`` on ``pclk_n`` (``halt_n``), which closes ``u_gate_n`` on its own clock, and back on ``pclk_w`` (``halt_seen``).
   * - ``stopped``
     - ``pclk_w``
     - Set while a stop is asked for and both gates are closed: ``hold_w`` set, no request pending and ``pclk_n`` seen closed.

The request and the closed ``pclk_n`` gate cross-couple the gates, so one gate has closed before the other opens, and every output pulse is a whole high phase of its source clock. ``request_n`` rises at the same edge at which ``hold_w`` is set, because the ``pclk_n`` gate opens only two ``pclk_n`` edges after the request, long after the last ``pclk_w`` pulse has ended. A mux in which each clock domain decides from its own synchronized select would open both gates when the select changes again during a handover, because the two sides can sample different select values. Here a select change during a handover waits until the handover is complete, and the mux then follows the newest select. It follows a select of ``pclk_w`` at once and a select of ``pclk_n`` only once ``select_held`` is set, because ``pclk_w`` is fast enough for the ``sclk`` of either mode. Two handovers to ``pclk_n`` therefore lie at least 128 ``pclk_w`` cycles apart, and so do two handovers back, however often ``mode_sel`` changes. :doc:`specification`, section Release 3.0, bounds the pause of each handover.

The mux registers are plain flip-flops on ``pclk_w`` and ``pclk_n`` without reset, and stay out of every scan chain. Every one of them changes only on its own clock. ``root_stop`` is two plain flip-flops on ``pclk_w`` that take the inverse of ``prst_n`` AND ``sample_rst_n``, and ``root_stop[1]`` is the mux's ``stop_request``. A stop sets ``hold_w`` at the next ``pclk_w`` edge and passes ``halt`` to ``pclk_n``, where ``closed_n`` closes ``u_gate_n`` on ``pclk_n``. ``stopped`` is set once both gates are seen closed. In mode W the root's last pulse is the third ``pclk_w`` edge after the fall of a reset, or the fourth if the fall meets an edge, and ``stopped`` is set one edge later. In mode N ``halt`` is set at the third ``pclk_w`` edge, the ``pclk_n`` gate closes at the third ``pclk_n`` edge after that, and ``stopped`` is set at the third ``pclk_w`` edge after the gate has closed. Once ``stop_request`` falls and ``stopped`` has been set, ``halt`` and then ``stopped`` clear, ``hold_w`` clears one edge after that, and the root restarts on ``pclk_w``. With the select at 1 it moves to ``pclk_n`` once ``select_held`` is set. The stop state and the closed gates are stored as ones, so a start from all ones is a stopped mux. From any other start the registers settle once ``root_stop`` has taken the asserted reset and both clocks have run a few edges, and the root may pass a few pulses before that. ``u_pclk_test_mux`` and ``u_sclk_test_mux`` (``ttd_test_clock_mux``, the kit ``sg13g2_mux2_1`` as ``u_mux``) then put ``tck`` on both roots when ``test_mode`` is 1.

``process_clear`` is one more plain flip-flop on ``pclk_w`` without reset, which follows ``stopped``. Its inverse, ORed with ``test_mode``, is ``process_clear_n``, the only clear of the processing crossing reset, whose synchronizer input is tied high. The processing domain is thus cleared two ``pclk_w`` edges after the root's last pulse in mode W, when that pulse has reached every sink, the coefficient SRAMs included, and :doc:`checks`, section Processing clear timing, times that on the routed tile. ``process_clear_n`` changes only while both gates are closed. It rises at the edge at which ``hold_w`` clears, one ``pclk_w`` period before the root's first edge, so no processing register is ever cleared or released by it on a running root.

Four ``ttd_reset_sync`` instances make the resets:

.. list-table::
   :header-rows: 1

   * - Instance
     - Output
     - Clock
     - Asserted by
     - Used by
   * - ``u_sample_reset``
     - ``sample_rst_n``
     - ``sclk``
     - ``srst_n``
     - block counter, cascade delay and add, parser stream state, ``root_stop``, the clears of the sample crossing reset and the beam reset
   * - ``u_process_cross_reset``
     - ``process_cross_rst_n``
     - ``pclk``
     - ``process_clear_n`` at once, its input tied high
     - channel ``prst_n``, every other ``pclk`` register of the top
   * - ``u_sample_cross_reset``
     - ``sample_cross_rst_n``
     - ``sclk``
     - ``process_clear_n`` at once while ``sample_rst_n`` is asserted, and otherwise through two ``sclk`` stages while ``process_clear_n`` and ``prst_n`` are both low or while ``cross_hold`` is set
     - channel ``srst_n``, ``cross_live``, sample count, output buffer read, parser requests, FIFO write side
   * - ``u_beam_reset``
     - ``beam_rst_n``
     - ``sclk``
     - ``sample_rst_n`` at once, and ``prst_n`` or ``cross_hold`` through two ``sclk`` stages
     - ``beam_on`` of the output buffer, with ``sample_cross_rst_n``

The processing crossing reset is the processing domain's own reset. The sample crossing reset asserts only with or after the processing clear, so no sample register that the processing side reads (configuration FIFO words above all) is cleared while that side runs. ``cross_hold`` is a plain flip-flop on ``pclk_w`` that is set in the first cycle of the processing clear and holds the sample side's clear, and the beam off, until ``u_sample_cross_sync`` shows the sample crossing reset asserted on ``pclk_w``, so the sample side is cleared even when ``prst_n`` rises before the stop has ended. The sample crossing reset is released two ``sclk`` edges after ``sample_rst_n`` and ``prst_n`` are both high and ``cross_hold`` is clear, independently of the processing side, because the FIFO and the sample count cross by Gray pointers that the processing side reads afresh when its own reset ends. ``process_cross_rst_n`` is released two root edges after ``process_clear_n`` rises. The beam reset turns the beam off two ``sclk`` edges after ``prst_n`` falls, as the sample crossing reset did in release 4.2, whether the root has stopped by then or not. All four are held inactive by ``test_mode``. The cascade delay and add run on ``sample_rst_n`` alone, so they keep passing the delayed upstream sum and forwarding packets while ``prst_n`` is asserted.

Block framing
-------------

The block counter (``started``, ``slot``, ``blk_start``) runs on ``sample_rst_n``. Before the first strobe ``blk_start`` is loaded from the port ``casc_in_blk``, so it rises at the edge that captures the block's first samples. After that ``slot`` counts 0 to 47 and ``blk_start`` is loaded high whenever ``slot`` wraps to 0. Later strobes on ``casc_in_blk`` are not looked at. ``blk_start`` itself drives only the cascade delay, which regenerates ``casc_out_blk`` from it.

The sample crossing side acts on ``cross_blk_start`` = ``blk_start`` AND ``cross_live``. ``cross_live`` runs on ``sample_cross_rst_n`` and is set at the first edge after that reset is released, so it shows that the crossing side was out of reset at the edge that loaded ``blk_start``, and the channels' west registers took the block's first sample there. ``cross_blk_start`` drives all four channels' ``blk_start``, the read start of the output buffer, the parser's header decode and block naming, ``writing`` and ``block_tag``. A block start that the block counter takes while the sample crossing reset is still asserted, which can happen in the few slots after the release of ``srst_n``, starts the framing and ``casc_out_blk`` but not the crossing side, which then starts at the next block start.

On the sample crossing side, ``writing`` is set at the first edge that sees ``cross_blk_start`` high, which is the edge at which the channels sample it. From the next edge on, ``write_count`` steps by one at every edge, exactly at the channels' overlap writes, and ``write_gray`` is loaded with the Gray code of the new count at the same edge. ``block_tag`` is the tag of the block whose first sample was taken at the last strobe (0 for the first block after reset).

The count crosses to ``pclk`` through ``u_count_sync`` (``ttd_sync``, eight bits) and is turned back to binary. With ``frame_base`` = 48 ``frame_tag`` (mod 256), a frame is ready when the fill, count - ``frame_base`` modulo 256, lies between 20 and 127, no frame started in the last 66 cycles and ``frame_start`` is low. ``frame_start`` is loaded with this ready signal. ``frame_tag`` holds the tag of the next frame, so it is valid with ``frame_start``. In the cycle after ``frame_start``, ``frame_tag`` and ``frame_base`` step and the spacing counter is loaded with 64. The channels read frame sample i in the cycle i + 1 after ``frame_start``.

The assertion ``frame_overrun`` checks every such read against ``write_count`` itself, not the synchronized count, which trails by up to three cycles. Reads 0 to 15 of frame 0 are left out, because the channels zero them.

Bin sum
-------

The four channels' ``bin_i`` and ``bin_q`` are sign-extended to 20 bits and added through two 3:2 carry-save layers and one 20-bit add into ``sum_i`` and ``sum_q``. The sum is exact. ``sum_valid`` and ``sum_index`` come from channel 0, and ``sum_first`` marks bin 0 (the first in bit-reversed order). The assertion ``channel_alignment`` checks that all four ``bin_valid`` and ``bin_index`` agree whenever any ``bin_valid`` is high.

``sum_tag`` counts frames modulo 16 and steps after bin 63 (the last in bit-reversed order) has left the register. It therefore names the block of the bins in the register, while the channels already read the next frame. Modulo 16 is enough because 48 x 16 is a multiple of 256.

Output buffer
-------------

``sum_tag`` is pushed into a two-entry queue with each ``sum_first``. The IFFT raises ``out_first`` only for frames that have reached its output, so on ``out_valid`` with ``out_first`` the head of the queue becomes ``frame_tag`` of the output buffer and ``frame_active`` is set. From then on every valid output belongs to a frame. Outputs 16 to 63 are kept: beam sample n = index - 16 of block b is registered with ``write_address`` = 48b + n (mod 256) and ``write_data`` = {I, Q}, and written to ``u_sram`` (port A on ``pclk``) at the next edge. At that same edge ``written_count`` and ``written_gray`` take the address + 1. Addresses therefore run on without a gap, which the assertion ``contiguous_write`` checks.

The read side runs on ``sclk``. At the edge at which ``writing`` is set for block 0 (e0 + 1), ``read_address`` is loaded with -160 (96) and then steps by one every slot. When it wraps to 0 at e0 + 161, ``reading`` is set for good, so address 48b + n is presented to the macro at the edge before e + 162 + n and sampled there. ``beam_on`` follows ``reading`` two stages later, in step with the wrapper's capture register. The written count crosses to ``sclk`` through ``u_count_sync``, and the assertion ``output_overrun`` fires when a read address is not yet below the synchronized count.

Cascade delay and add
---------------------

``u_cascade_delay`` registers ``casc_in_data``, ``casc_in_valid`` and ``casc_in_pkt`` at the west port. The word is written to ``u_sram`` (both ports on ``sclk``) at the next edge and read 161 slots later. The write address starts at 0 and the read address at -161 (95), and both step every slot. Valid and the packet flag pass a 163-stage flip-flop line beside the SRAM. ``delayed_blk`` is high in the slot before the output of each block's first sample: it needs four ``blk_start`` pulses since ``started`` and ``slot`` equal to 19, because 163 = 3 x 48 + 19.

``u_cascade_add`` drives the east port registers from the delayed word and the beam:

.. list-table::
   :header-rows: 1

   * - Delayed flags
     - ``beam_on``
     - ``casc_out_data``
     - ``casc_out_valid``
   * - packet
     - any
     - the word, hop - 1 in a header of type 1, 2 or 3
     - 1
   * - valid
     - 1
     - sat16(up + beam) for I and Q
     - 1
   * - not valid
     - 1
     - beam
     - 1
   * - valid
     - 0
     - up
     - 1
   * - not valid
     - 0
     - 0
     - 0

``casc_out_pkt`` is the delayed packet flag and ``casc_out_blk`` the registered ``delayed_blk``. A packet word is a header unless it directly follows a header of type 3, in which case it is that header's data word. The cascade add and the parser follow this rule on their own copies of the stream.

Packets and configuration
-------------------------

``u_packet_parser`` reads the west port register. A header is taken when its hop is 0 and framing has started in its slot on the crossing side (``writing``, or ``cross_blk_start`` in the first slot of block 0). The block of the slot is ``block_tag``, or ``block_tag`` + 1 in a slot with ``cross_blk_start`` (0 for block 0), and the named block is that plus ``ahead``. Delay and page headers with ``ahead`` 0 are dropped. A delay header with a delay above 4096 is dropped in release 1.0.1 and taken with the delay 4096 from release 1.1 on (see below). From release 4.1 a delay or page header with bit 15 set is taken whatever its hop (a row header), and the request that it builds is the one that the same header with hop 0 builds. In the RTL this decode is ``row_header``. In the release 4.1 tile the hop 0 decode and the decode of types 1 and 2 feed two added gates, ``u_packet_parser.eco_row_kind`` and ``u_packet_parser.eco_hop_or_row``, whose output takes the place of the hop 0 decode at the take logic (:doc:`flow`, section Release 4.1 change). A coefficient header that is taken waits one slot for its data word and is dropped if the next word is not a packet word. Other types, and headers with another hop that are not row headers, are only forwarded.

Each taken change is registered once as a 45-bit request on the sample crossing reset, so nothing is taken while either reset holds the crossing:

.. list-table::
   :header-rows: 1

   * - Bits
     - Delay
     - Page
     - Coefficient write
   * - 44:43
     - 1
     - 2
     - 3
   * - 42
     - all
     - all
     - all
   * - 41:40
     - channel
     - channel
     - channel
   * - 39:32
     - named block
     - named block
     - address (page and bin)
   * - 31:0
     - delay in bits 12:0, at most 4096
     - page in bits 1:0
     - coefficient

From release 1.1 on, the parser limits the delay with ``port_data[12]`` alone, because every field with bit 12 set is 4096 or more. The change lies in two places of the next-state logic:

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - Signal
     - Release 1.0.1
     - Release 1.1
   * - ``take_delay``
     - ``addressed``, type 1, ``ahead`` not 0 and ``port_data[12:0]`` at most 4096
     - the same without the range term
   * - delay request data of ``request[11:0]``
     - ``port_data[11:0]``
     - ``port_data[11:0]``, each bit cleared while ``port_data[12]`` is high

``take_delay`` feeds ``request_valid`` and selects the delay request into ``request``, so a header of 4097 to 8191 now loads ``request_valid`` and all of ``request`` as a delay header does. ``request[12]`` takes ``port_data[12]`` as before, and the request leaves with the delay 4096. ``expect_data``, ``coefficient_pending``, ``coefficient_select`` and ``coefficient_address`` keep their logic, and coefficient and page requests load what they did.

``u_config_fifo`` (``ttd_async_fifo``) holds 16 requests in flip-flops, each entry on its own clock gate, with five-bit Gray pointers that cross through ``ttd_sync``. ``u_config`` pops a delay or page request in every ``pclk`` cycle while the FIFO is not empty. After a coefficient request ``config_ready`` is low for one cycle, because a channel can hold only one coefficient write that meets the read of its address, so a coefficient request takes two cycles. Each popped request loads a target register (``cfg_block`` and ``cfg_coef_addr``) and a value register (``cfg_delay``, ``cfg_page`` and ``cfg_coef_data``), shared by all channels. The write enable of the request's kind is raised for the addressed channel, or for all four, in the same cycle.

The depth follows from the longest pause of the processing root while the packet stream runs at the mode W rate. A fall of ``mode_sel`` just after the mux's hold count completes reverses a handover that has just started, which costs at most 48.75 ns (43.33 ns at the 150 MHz grade) of ``pclk_w`` progress while ``sclk`` may already run at its mode W rate (specification, section Release 3.0). With a delay or page header in every slot the FIFO must hold:

.. list-table::
   :header-rows: 1

   * - Requests
     - Entries
   * - popped, but not yet seen by the writer through the two pointer synchronizers
     - 3 to 4
   * - arrived during the lost progress (48.75 ns / 11.25 ns, 43.33 ns / 10.0 ns)
     - 5
   * - held by a synchronizer that resolves one edge late
     - 1
   * - total
     - about 10

The Gray pointers need a power of two, so the FIFO holds 16. At steady state the writer sees at most 3 entries in use. Through the reversed handover a change reaches its queue within the 16 slots that the interface gives, and ``make check-fifo-reversal`` runs that case (:doc:`checks`, section Configuration FIFO through a reversed handover). Since release 4.3 shortened the reversal, 8 entries would hold it too, and the FIFO keeps 16.

Under ``prst_n`` alone the processing side of the FIFO and of the output buffer's written count is cleared first, and the sample side two ``sclk`` edges later. In between, a pointer synchronizer of the sample side can sample a pointer that has jumped to 0. ``overflow`` is therefore disabled while either side of the FIFO is in reset, and ``output_overrun`` while the beam is off or the processing side is in reset, so neither fires on a legal reset.

Latency
-------

L is fixed on the ``sclk`` side. For a block b whose first samples are taken at edge e, the stages of sample n, taken at e + n, are:

.. list-table::
   :header-rows: 1

   * - ``sclk`` edge
     - Element and beam path
     - Cascade path
   * - e + n
     - channel west register, and at n = 0 ``blk_start``
     - west port register
   * - e + n + 1
     - at n = 0 ``writing`` and ``block_tag``
     - delay SRAM write, flag stage 1
   * - e + n + 2
     - overlap write of sample n, ``write_count`` and ``write_gray`` = 48b + n + 1
     - flag stage 2
   * - e + n + 161
     - ``read_address`` = 48b + n
     - delay read address loaded
   * - e + n + 162
     - output SRAM read
     - delay SRAM read
   * - e + n + 163
     - read capture register, ``beam_on``
     - read capture register, flag stage 163
   * - e + n + 164
     - east port registers
     - east port registers

Between the overlap write and the output read, the top adds these ``pclk`` stages to those of the channels (see the channel chapter) and of the IFFT (see :doc:`fft`):

.. list-table::
   :header-rows: 1

   * - Stage
     - ``pclk`` cycles
   * - ``u_block_framing.u_count_sync``
     - 2, and up to 1 more for the phase
   * - ``frame_start`` register
     - 1
   * - bin sum register
     - 1
   * - output write registers
     - 1
   * - output SRAM write, with ``written_gray`` at the same edge
     - 1

Beam sample n of block b must be written by the last ``pclk`` edge before ``sclk`` edge e + n + 162. The specification's latency table sums these paths to about 150 ``sclk``, so the read at 162 was planned with about 14 ``sclk`` of margin. The least margin measured in simulation on the release 4.2 RTL is 7.0 to 7.2 ``sclk`` in modes W and N at both grades, as on every release since 3.0, and less in mode switches. The worst ordering, a reversal of a handover that has just started, leaves 20.43 ns at the specification's grade and 18.22 ns at the 150 MHz grade, where at least 20 ns must remain for the handshake bounds of the clock mux (specification, sections Latency and Release 3.0). The measured figures are the ones to rely on. The count crossing back to ``sclk`` (two stages) serves only the overrun assertion and is not on the path.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that meet
     - Outcome
   * - output SRAM
     - ``pclk`` write and ``sclk`` read of one address
     - Cannot happen while the deadline holds, because the read trails the write by the margin. Otherwise the read is undefined and ``output_overrun`` fires.
   * - cascade delay SRAM
     - write and read in every slot
     - The addresses always differ by 161, so they never meet.
   * - east port slot
     - delayed packet word and beam sample
     - The packet word is sent and the beam sample of that slot is dropped.
   * - block counter
     - strobe in a slot other than slot 0 after framing started
     - Ignored.
   * - block start
     - ``blk_start`` and the release of the sample crossing reset
     - The crossing side takes the block start only if it was out of reset at the edge that loaded ``blk_start``. Otherwise block 0 is the next block start, and ``casc_out_blk`` still marks the one that was missed.
   * - frame start
     - fill reached while the last start is less than 66 cycles back
     - The start waits for the spacing. Late frames catch up by 6 cycles a block.
   * - frame read
     - channel read and overlap write of one address
     - The read always trails the write, and ``frame_overrun`` fires otherwise.
   * - packet parser
     - header and coefficient data word in one slot
     - Cannot happen. A packet word after a coefficient header is always its data word.
   * - configuration FIFO
     - request while full
     - The request is dropped and ``overflow`` fires. At most one request arrives per slot, and a coefficient request at most every other slot, because it needs two packet words. Delay and page requests leave one per ``pclk`` cycle and a coefficient request takes two cycles, so at a clock ratio of 1.5 or more the FIFO drains faster than any packet stream fills it, and the 16 entries cover the longest pause of the root (section Packets and configuration).
   * - channel ``cfg_*`` ports
     - two changes in one ``pclk`` cycle
     - Cannot happen, because one request is popped per cycle. The order of requests is the order of their packets.
   * - tag queue
     - push and pop in one cycle
     - Both take effect.
   * - processing clock mux
     - select change during a handover
     - The handover completes first, then the mux follows the newest select, a select of ``pclk_n`` only once it has stood for 128 ``pclk_w`` cycles.

Unit tests
----------

``tests/unit/run_top.sh`` builds and runs the top's unit tests in Verilator under ``build/top_unit``. It closes with a line of the form ``18 passed, 0 failed``.

.. list-table::
   :header-rows: 1

   * - Test
     - What it checks
   * - ``clock_mux_test``
     - ``ttd_clock_mux`` with both clocks at random phases, slow switches in both directions, 4,000 random select changes (many faster than a handover) and 20 resets in mid-traffic. Every high and low pulse of the output must last at least 3.75 ns, and a steady select must give the selected clock. Ten seeds.
   * - ``async_fifo_test``
     - ``ttd_async_fifo`` with random periods and phases, streaming, a slow reader that keeps it full, and a reset of both sides in mid-traffic. Every word must arrive once and in order. Four seeds.
   * - ``packet_parser_test``
     - ``ttd_packet_parser`` with directed cases: headers before framing and in the first slot of block 0, the delay, page and ``ahead`` limits, coefficient writes with and without their data word, the data word of another tile's write, unknown types, block naming in a strobe slot and across the tag wrap, back-to-back headers, and the crossing reset.

   * - ``tile_test``
     - ``ttd_tile`` with the real IFFT and four copies of a behavioural channel (``tests/unit/channel_model.sv``) whose bins make an impulse at beam sample b mod 48 of block b, delivered 18 cycles after the next frame starts. Every output slot is compared with its input 164 slots earlier: upstream words before and after the beam turns on, the beam impulse of each block, packet forwarding with the hop count, and ``casc_out_blk``, with one strobe out of step that must be ignored. Halfway, ``prst_n`` alone is held low for 150 ns: the cascade must keep running with the beam off, and the beam must return from the next block, which is block 0 again. No assertion may fire. It prints the least time that a beam sample waits in the output buffer before it is read. Three seeds.

``tests/unit/config_fifo_reversal_tb.sv`` runs ``ttd_clock_mux`` and ``ttd_async_fifo`` at the tile's depth with a request in every slot, while ``mode_sel`` falls around the end of the hold count and ``sclk`` then runs at its mode W rate. ``make check-fifo-reversal`` runs it (:doc:`checks`).

The kit cells are replaced in these tests by small behavioural models in ``tests/unit/kit_cells.sv``, and the SRAM by the kit's behavioural model.
