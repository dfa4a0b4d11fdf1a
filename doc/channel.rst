Element channel
===============

The element channel ``ttd_channel`` takes one antenna element stream on ``sclk``, buffers it in the overlap SRAM, and on ``pclk`` turns each 64-sample frame into 64 calibrated and rotated bins. It contains two SRAMs (overlap buffer and coefficient table), the streaming FFT ``ttd_fft64``, one complex multiplier ``ttd_cmul`` for the calibration, and the CORDIC rotator. Only the west input registers, the write control and the SRAM write port run on ``sclk``. Everything else, including the read port of the overlap SRAM, runs on ``pclk``.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - ``ttd_overlap_buffer``
     - ``sclk``, read port on ``pclk``
     - West port registers, zeroing of invalid samples, write address, overlap SRAM
   * - ``ttd_frame_reader``
     - ``pclk``
     - Frame read address and count, FFT input control
   * - ``ttd_fft64``
     - ``pclk``
     - Streaming FFT, described in :doc:`fft`
   * - ``ttd_tag_queue``
     - ``pclk``
     - Block tags of the frames inside the FFT
   * - ``ttd_pending_queue``
     - ``pclk``
     - Pending entries and active value, one instance for the delay and one for the page
   * - ``ttd_calibration``
     - ``pclk``
     - Coefficient SRAM, its write buffer, bin delay, calibration multiplier
   * - ``ttd_rotator``, ``ttd_cordic_stage``
     - ``pclk``
     - Phase, angle path, quadrant step, CORDIC stages, gain, output registers

Sample side
-----------

``elem_i``, ``elem_q`` and ``elem_valid`` are registered at the west edge on every ``sclk`` edge. At the next edge the sample goes into the write data register, or zero if its valid was low. The write control starts at the first edge that samples ``blk_start`` high after ``srst_n``. From then on, every edge writes the data register to the write address and increments that address modulo 256. ``blk_start`` is only used to start the writes, so you can leave it pulsing every 48 slots. The tile raises it only for a block whose first sample the west registers took, because ``srst_n`` was already released at the edge that captured that sample, so address 0 always receives the block's first sample.

The timing below is exact, and the top's sample count relies on it. If the first sample of block 0 is captured from ``elem_*`` at edge e, then ``blk_start`` is sampled high at e + 1 and the sample is written to address 0 at e + 2.

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Loaded
   * - ``west_i``, ``west_q``, ``west_valid``
     - 16, 16, 1
     - every edge, from the ports
   * - ``sample_word``
     - 32
     - every edge, ``{west_i, west_q}`` or zero
   * - ``write_active``
     - 1
     - set by ``blk_start``, cleared only by ``srst_n``
   * - ``write_addr``
     - 8
     - incremented at every edge while ``write_active`` is set

Frame read
----------

When ``frame_start`` is sampled high, the reader loads its address register with 16 (3b - 1) mod 256, which is 48b - 16 for the tag b. Only ``frame_tag[3:0]`` matters. It then issues 64 reads on consecutive cycles. Two flag registers follow each read through the macro and its capture register, so the FFT sees ``in_valid`` and ``in_first`` in the cycle in which the word is on ``rd_data``. The read data goes to the FFT input without another register. In the first frame after ``prst_n``, samples 0 to 15 are forced to zero at that point.

Frames must start at least 65 cycles apart, so that a frame start does not fall inside a running read. An assertion reports a frame start during a read. The top keeps them 66 cycles apart.

Frame tags and configuration
----------------------------

``ttd_tag_queue`` holds the tags of up to two frames, because a frame's bins leave the FFT while the next frame enters. A tag is pushed at ``frame_start`` and popped when the FFT raises ``out_first`` with ``out_valid``. The popped frame is live if it had an entry. Every bin of a live frame is passed on with its valid set. This is how bins that leave the FFT before the first frame after reset are kept invalid.

Each ``ttd_pending_queue`` registers its ``cfg_*_we``, ``cfg_block`` and value inputs, then merges the change into its two entries in the next cycle. A change to a block that already has an entry replaces that entry's value. Otherwise the change takes a free entry, or is dropped if both are taken. In the cycle in which a live frame's first bin leaves the FFT, the queue compares each entry (after the merge) with the frame's tag. A matching entry is freed and its value becomes the active value. The value for every bin is chosen in the cycle it leaves the FFT, so all 64 bins of a frame use the same delay and page, even though they leave in two groups.

The delay and page reset to 0. The coefficient table is not reset.

Calibration
-----------

The coefficient read is issued in the cycle in which the bin leaves the FFT, at address 64p + k, where p is the page chosen for the bin and k is ``out_index``. The bin's I and Q wait two cycles in registers until the coefficient is on the capture register, and their sum is registered beside the second pair. Then all three enter ``ttd_cmul`` with the coefficient, which returns the rounded and saturated product two cycles later.

A coefficient write is registered at the port (arrival register) and written in the next cycle. A write that would meet the read of its own address in that cycle is moved to a hold register and written one cycle later instead. A held write always goes to the SRAM before a newly arrived one. A write that arrives while the held one is being written takes its place in the hold register.

Rotator
-------

The rotator computes the specification's arithmetic on two paths that run side by side. The angle path starts from the phase (-k d) mod 16384 and decides all iteration signs, because they depend on the phase alone. The vector path takes the calibrated bin and runs the quadrant step, the 16 iterations and the gain. The angle path runs one stage ahead of the vector path. Each pair of signs is held for one cycle so that it reaches the vector stage that needs it. The quadrant step and iteration 0 share a stage, because z\ :sub:`0` is never negative. The gain product x\ :sub:`16` 19898 + 65536 is reduced to a sum and a carry vector in the stage of iteration 15, and resolved in the next.

Cycle 0 is the cycle in which the bin leaves the FFT. Each row's result is in a register at the end of that cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Calibration and vector path
     - Angle path
   * - 0
     - coefficient read issued, bin registered
     - bin index, valid and delay registered
   * - 1
     - macro access, bin registered
     - phase (-k d) mod 16384
   * - 2
     - coefficient captured, its sum and difference, three products
     - z\ :sub:`1` and quadrant
   * - 3
     - product rounded and saturated
     - signs s\ :sub:`1`, s\ :sub:`2` and z\ :sub:`3`
   * - 4
     - quadrant step and iteration 0
     - s\ :sub:`3`, s\ :sub:`4` and z\ :sub:`5`
   * - 5 to 11
     - iterations 1 to 14, two per cycle
     - the remaining signs, one stage ahead
   * - 12
     - iteration 15, gain product as sum and carry
     -
   * - 13
     - gain add, rounding, saturation into ``bin_i``, ``bin_q``, ``bin_index`` and ``bin_valid``
     -

Latency
-------

Inside a frame the 64 reads run on consecutive cycles, so the figures from ``frame_start`` do not depend on the frame spacing. The FFT holds a frame for 72 of its valid cycles, so bins 0 to 55 of frame b (in output order) leave while frame b + 1 enters, and bins 56 to 63 leave only while the first eight samples of frame b + 2 enter. A frame's last bins therefore wait for the frame after next, and a stream that stops holds its last frame in the FFT. In the table, F is the cycle in which ``frame_start`` of frame b is high.

.. list-table::
   :header-rows: 1

   * - Event
     - ``pclk`` cycle
   * - reads of frame b issued
     - F + 1 to F + 64
   * - samples of frame b at the FFT input (``in_valid``)
     - F + 3 to F + 66
   * - first bin of frame b - 1 leaves the FFT (after 72 FFT valid cycles, the ninth of frame b)
     - F + 12
   * - first ``bin_valid`` of frame b - 1 (14 cycles after the FFT)
     - F + 26
   * - first ``bin_valid`` of frame b, at 72-cycle frame spacing
     - F + 98
   * - last ``bin_valid`` of frame b, at 72-cycle frame spacing
     - F + 169

On the sample side, a sample is written to the overlap SRAM two ``sclk`` edges after the edge that captures it from ``elem_*``.

Shared resources
----------------

These are all the places in the channel where two requests can meet on one resource, with the outcome of each.

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - coefficient SRAM
     - a coefficient write and the calibration read of the same address in the same cycle
     - The write is held for one cycle. The bin read in that cycle gets the old coefficient, and later reads get the new one. The SRAM never sees a read and a write of one address in the same cycle.
   * - coefficient SRAM write port
     - a held write and a newly arrived write
     - The held write goes first. The new write moves into the hold register and goes one cycle later, so each write that follows in consecutive cycles moves one cycle later. A write is lost only if three writes arrive in consecutive cycles and two of them meet the read of their own address. An assertion reports that. Writes at least two cycles apart are never lost.
   * - pending queue
     - a change and a live frame's first bin in the same cycle
     - The change is merged first. A change on the ``cfg_*`` ports in the cycle before the frame's first bin leaves the FFT, or earlier, applies to that frame. A later change for the same block is kept until a frame with that tag comes again, 256 blocks later.
   * - pending queue
     - a change when both entries are taken by other blocks
     - The change is dropped. A change to a block that already has an entry replaces that entry's value, also when both entries are taken.
   * - pending queues
     - a delay change and a page change in the same cycle
     - The queues are separate, so both are accepted for the same ``cfg_block``.
   * - overlap SRAM
     - the ``sclk`` write and the ``pclk`` read of one address
     - The top's frame start rule reads every sample after it has been written, and the top reports an overrun. The channel does not check it.
   * - frame reader
     - ``frame_start`` while a frame is being read
     - Not allowed (frames start at least 66 cycles apart). The new frame restarts the read, and an assertion reports it.
   * - tag queue
     - a third frame start before the oldest frame's first bin has left the FFT
     - Cannot happen with 66-cycle spacing, because that bin leaves 12 cycles after the next frame start. An assertion reports it.

Resets, clock gates and scan
----------------------------

Every register has an asynchronous active-low reset, ``srst_n`` on the sample side and the channel's processing reset on the processing side. The only exception is the capture register inside the SRAM wrapper. The processing reset comes from a reset stage (``ttd_reset_stage``, ``u_process_reset``): one register that ``prst_n`` clears at once and that loads 1 at each ``pclk`` edge, ORed with ``test_mode``. The port thus drives a single clear pin, the reset tree starts at a register on the channel's own clock tree, and the channel leaves reset one ``pclk`` cycle after the tile's crossing reset (specification, section Release 3.0). A ``prst_n`` reset clears the frame reader, the FFT, the tag queue (so that the next frame read is block 0's, with zeroed overlap), the pending queues, the active delay and page, and the whole rotator pipeline. It does not clear the contents of either SRAM.

Besides the FFT's own gate and, from release 2.0, the gates of the banks of its longer delay lines (specification, section Release 2.0), four register groups are clocked through ``ttd_clock_gate``: the tag queue, each pending queue, and the coefficient arrival and hold registers. ``scan_en`` opens every gate. The calibration and rotator pipelines run on the ungated clock, because they move in almost every cycle of a stream.

``scan_in[3:0]`` is unread and ``scan_out[3:0]`` is tied low in the RTL. The chains are stitched after placement, with chain 0 on ``sclk`` and chains 1 to 3 on ``pclk``.

Verification
------------

``tests/unit/rotator_vectors.py`` writes its vectors to ``build/channel_unit`` and runs ``tests/unit/rotator_tb.sv``. That testbench drives ``ttd_calibration`` and ``ttd_rotator`` together and compares every calibrated and rotated bin bit for bit with ``model/rotator.py``. It also checks the latency of 14 cycles. The vectors load the whole coefficient table, then send 20,000 bins with random gaps. They include delays 0, 1, 2048 and 4096, bins 0, 31, 32 and 63, full-scale bins and coefficients, and coefficient writes aimed at the next cycle's read, some of them in consecutive cycles. The unit test runs on a simulation model of the macro that the script writes, and on the kit's model of the clock gate cell. Everything else in the channel is verified by the tile's testbench.
