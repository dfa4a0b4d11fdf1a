Qarshi-TTD specification
========================

Qarshi-TTD is the receive beamformer of one tile of a flat-panel satellite terminal. The tile takes four antenna element streams, delays each by a true time delay of 0 to 16 samples in steps of 1/256 sample, sums the four channels and adds the result to the running sum that arrives from the upstream tile on the cascade. The delay is applied in the frequency domain by overlap-save with a 64-point FFT. The tile is built in IHP SG13G2 and closes timing at 133.33 MHz at the slow corner (1.08 V, 125 C), and from release 3.0 also at a 150 MHz grade on the same layout (section Release 3.0).

.. toctree::
   :maxdepth: 1

   interface
   fft
   channel
   top
   constraints
   flow
   verification
   checks
   integration
   design_review

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - SRAMs
   * - partition
     - ``ttd_channel``
     - ``u_channel0`` to ``u_channel3``
     - 28,232 each
     - 2 each
   * - top
     - ``ttd_tile``
     - one
     - 21,792 own
     - 2

Every SRAM is the kit's two-port 256x32 macro (``RM_IHPSG13_2P_256x32_c2_bm_bist``) behind the wrapper ``ttd_sram_2p``. Port A writes and port B reads, each on its own clock. Read data is captured by a register inside the wrapper, so a read issued at one clock edge returns its word after the next edge. ``A_DLY`` and ``B_DLY`` are tied high and the BIST inputs are tied off.

Stream and blocks
-----------------

A sample arrives on every element and a word on the cascade in every ``sclk`` cycle, called a slot. The block strobe ``casc_in_blk`` marks the first new sample of a block, and the element samples taken in the same slot start the same block. A block is 48 slots. The first strobe after an ``srst_n`` reset starts the tile's framing. Once framing has started, the tile regenerates block starts every 48 slots from its own block counter. A strobe at any other slot is ignored, and the framing stays until the next ``srst_n`` reset. Block 0 is the first block start after a reset whose first sample the tile's processing path takes. After ``srst_n`` it is the strobe that starts the framing, unless that strobe comes within a few slots of the release, and after ``prst_n`` alone it is the next block start of the running framing (:doc:`interface`, section Resets). Later blocks are numbered on from there, modulo 256, and the number is called the block tag.

An element sample without ``elemN_valid`` is taken as zero. Samples are never skipped, so slot s of block b is sample 48b + s of that element.

Size
----

The FFT length N is 64. Each block holds N - 16 new samples because the delay range fixes the overlap at 16 samples. A block then lasts 1.5 (N - 16) processing cycles, and it must hold N bin cycles and at least 2 update cycles (8 in steady state), which needs N of 64 or more. The latency grows by about 1.7 ``sclk`` per added point and passes 192 ``sclk`` beyond about 96 points. The four-page coefficient table fits one 256-word SRAM only up to N = 64. So 64 is the only length that keeps the function.

The cell counts of the requirements (Qarshi-TTD requirements, Function) are estimates, about 17,000 a channel and 15,000 in the top, 83,000 in all. The planned size is corrected to the measured one at RTL freeze, 134,720 synthesized cells (4 x 28,232 + 21,792), and the outline under RTL freeze is derived from it. Release 3.0, synthesized at the 150 MHz grade, has 29,571 cells a channel and 22,397 in the tile, 140,681 in all (``runs/2026-12-24-grade-150-flow.rst``). The tables below count the cells of each level by unit in the synthesized netlists of the frozen RTL, from which releases 1.0 to 1.1 were built (``runs/2026-12-23-size-by-unit.rst``). They were not made again for later releases, and :doc:`area_by_class` gives release 4.0's area by unit and cell class. Flip-flops are the kit's flip-flop cells, scan flip-flops included, and every other cell is combinational, clock gates and tie cells included. A latch would be counted as a flip-flop, but the netlists contain none. A gate that synthesis left without a name joins the module instance of the nearest named cell (register, clock gate, wrapper cell or SRAM) in its fan-out, counted in gates, and where several named cells are equally near, the instance that holds most of them. A gate whose fan-out reaches only ports or channels takes the nearest named cell in its fan-in instead. Only the four tie cells of each level that hold ``scan_out`` low until the chains are stitched reach neither, and they are counted as unattributed.

.. include:: size_by_unit.rst

The difference lies in the transforms and the complex multipliers. The FFT, the rotator and the calibration hold 97% of a channel, and the FFT alone, at 14,270 cells, takes most of the 17,000 that were estimated for the whole channel. The three complex multipliers of a channel (the calibration multiply and the FFT's two twiddle multiplies) hold 13,700 cells, about half of it. Most of the FFT's 2,827 flip-flops are the delay feedback lines of its stages, which are longest in the first stages. In the tile the IFFT alone holds 18,715 cells, more than the estimate for the whole top, with 11,189 in its two twiddle multiplies and its longest delay lines in its last stages. A shorter transform would be smaller, but N stays 64 for the reasons above.

Element channel
---------------

Element input and overlap buffer
   The channel registers ``elem_i``, ``elem_q`` and ``elem_valid`` at its west edge and zeroes an invalid sample. At the first ``sclk`` edge after ``blk_start`` is sampled high for the first time after reset, it writes that block's first sample to address 0 of the overlap SRAM. Every later edge writes the next sample to the next address, modulo 256. Before the first ``blk_start`` nothing is written. Later ``blk_start`` pulses are expected exactly every 48 slots and change nothing.

Frame read
   A frame starts on ``frame_start`` with ``frame_tag`` = b. From the next cycle on, the channel reads 64 words in 64 consecutive ``pclk`` cycles, frame sample i (0 to 63) from address (48b - 16 + i) mod 256. Samples 0 to 15 are the last 16 samples of block b - 1, and samples 16 to 63 are the 48 samples of block b. In the first frame after a reset (block 0), samples 0 to 15 are forced to zero at the FFT input, because addresses 240 to 255 hold no sample of the current stream.

FFT
   The 64 samples enter the FFT in natural order. The FFT (``ttd_fft64``) is a streaming radix-2\ :sup:`2` single-path delay feedback pipeline that moves only when a sample enters, so the bins of frame b leave in bit-reversed order while frame b + 1 enters. The bins are about DFT/16, 18 bits wide. Its arithmetic is given exactly in :doc:`fft`.

Calibration
   Each bin X[k] is multiplied by the coefficient of bin k on the channel's active page p. The coefficient table is the channel's second SRAM, with address 64p + k, coefficient I in bits 31 to 16 and Q in bits 15 to 0, two's complement with 16384 = 1.0. The product is rounded half up to 18 bits and saturated::

     C_re = sat18((X_re c_re - X_im c_im + 8192) >> 14)
     C_im = sat18((X_re c_im + X_im c_re + 8192) >> 14)

Rotator
   The rotator multiplies C[k] by exp(-j 2 pi k d / 16384), where k is the signed bin (k for k < 32, k - 64 otherwise) and d is the channel's active delay in 1/256 sample (0 to 4096). The phase in units of 1/16384 turn is p = (-k d) mod 16384. It is applied in two steps:

   #. A quarter-turn rotation by the top two phase bits q = p[13:12], exactly: (x, y) = (a, b), (-b, a), (-a, -b) or (b, -a) for q = 0 to 3, each scaled by 4 (two guard bits).
   #. Sixteen CORDIC iterations on 22-bit x and y with z_0 = 64 p[11:0] (units of 2\ :sup:`-20` turn). In iteration i (0 to 15), s = +1 if z_i >= 0 and -1 otherwise, x_{i+1} = x_i - s (y_i >>> i), y_{i+1} = y_i + s (x_i >>> i) and z_{i+1} = z_i - s a_i, with a_i = round(2\ :sup:`20` atan(2\ :sup:`-i`) / 2 pi). Shifts are arithmetic (floor).

   The output removes the CORDIC gain with the constant 19898 (round(32768 / 1.6467602)): R_re = sat18((x_16 19898 + 65536) >> 17), and R_im alike from y_16.

Channel output
   ``bin_i``, ``bin_q``, ``bin_index`` and ``bin_valid`` leave from registers. The channel raises ``bin_valid`` only for the bins of a frame that it read after reset, so the first output frame after a reset belongs to block 0. All four channels receive ``frame_start`` in the same cycle and are identical, so bin m of a block leaves all four in the same cycle.

Top
---

Block framing
   The top counts the samples that the channels have written since framing started, in step with their writes, and passes the count in Gray code to ``pclk`` through one synchronizer. Frame b starts when the synchronized count shows at least 20 samples of block b (count - 48b >= 20, modulo 256) and at least 66 cycles have passed since the last frame start. The registered ``frame_start`` and ``frame_tag`` reach all four channels in the same cycle. At the normal ratio of 1.5 frames start every 72 cycles, and after a pause of the processing clock the shorter minimum spacing lets them catch up by up to 6 cycles a block. A frame read that would pass the write count is an overrun, which an assertion in the RTL reports.

Bin sum
   The four channels' bins are added into one 20-bit register per component, through a 4:2 carry-save stage and a 20-bit add. The sum is exact.

IFFT
   ``ttd_ifft64`` takes the summed bins in bit-reversed order and returns 64 outputs in natural order, sat16(IDFT(S)/16) with the rounding of :doc:`fft`. Outputs 0 to 15 are dropped. Output 16 + n is beam sample n of the block (n = 0 to 47). With unit coefficients and zero delay, one channel's sample x reaches the beam as about x/4, so four coherent full-scale channels give a full-scale beam.

Output buffer
   Beam sample n of block b is written to address (48b + n) mod 256 of the output SRAM on ``pclk``, and the write count is passed in Gray code to ``sclk``. The read side reads each sample on ``sclk`` exactly in time for its output slot. A sample that is not written by then is an overrun, which an assertion reports.

Cascade delay and add
   The upstream word is written to the cascade delay SRAM in every slot and read back L slots later. Valid and the packet flag travel beside it in a flip-flop delay line. For slot s of the input, the output in slot s + L is:

   .. list-table::
      :header-rows: 1

      * - Delayed input
        - ``casc_out_data``
        - ``casc_out_valid``
        - ``casc_out_pkt``
      * - packet word
        - the word, forwarded as described under packets
        - 1
        - 1
      * - valid sum word, beam on
        - sat16(up + beam) for I and Q
        - 1
        - 0
      * - invalid word, beam on
        - beam
        - 1
        - 0
      * - valid sum word, beam off
        - up
        - 1
        - 0
      * - invalid word, beam off
        - 0
        - 0
        - 0

   The beam is on from the output slot of block 0's first sample after a reset. ``casc_out_blk`` is high in the output slot of the first sample of every block that the block counter starts, from the strobe that started the framing on. The packet word costs the tile's own beam sample in that slot.

Latency
-------

L is 164 ``sclk`` cycles in both modes. A sample or word sampled at the west ports at ``sclk`` edge e is driven on ``casc_out_*`` by the east port registers at edge e + L. On the ``sclk`` side the path is fixed: the west registers and the overlap write take 2 edges, and the output read, its capture and the east registers take the last 3. Everything in between runs on ``pclk`` and must finish before the read, and sample 0 of a block is the worst case, because the IFFT can give it out only after the whole block has been through the FFT.

.. list-table:: Processing path of sample 0 of block b
   :header-rows: 1

   * - Step
     - Time
   * - rest of the block written (samples 1 to 47)
     - 47 ``sclk``
   * - frame b+1 starts (20 samples of block b+1 seen, count synchronizer)
     - about 23 ``sclk`` after the last write
   * - frame b's bins leave the FFT while frame b+1 enters (LAT 72 valid cycles)
     - from 12 ``pclk`` after frame b+1 starts
   * - calibration, rotator and channel output register
     - 14 ``pclk``
   * - bin sum register, IFFT (LAT 72 valid cycles, outputs 0 to 15 dropped), output write
     - the first kept output leaves while the bins of block b+1 enter the IFFT

Because both transforms move only on valid cycles, each adds the 8-cycle gap between frames to a frame's tail. The stage counts of each unit are in :doc:`channel` and :doc:`top`.

The margin at the output deadline is measured, not estimated: ``scripts/measure_output_margin.sh`` binds a probe into the output buffer and records, for every beam word (argument ``133`` for the specification's grade), the time between its write on ``pclk`` and its read on ``sclk``. The least margin at the specification's grade is 79.21 ns in mode W (7.04 ``sclk``), 118.34 ns in mode N (7.01 ``sclk``) and 79.21 ns in the bench's W to N to W ``switch`` run, on the RTL of release 3.0 (``runs/2026-12-24-release-3.0.rst``) and on every release since. Switch orderings that the ``switch`` run leaves out use more of it. Section Release 3.0 derives the margin that they must leave and gives the margin that they leave at both grades, and section Clocks and modes bounds the pause that any sequence of ``mode_sel`` changes can cost. L could grow to 192 if a later change needs more margin.

Packets and configuration
-------------------------

The tile is configured only by packets on the cascade. Their format, the pending queues and the coefficient writes are given in :doc:`interface`.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode W
     - Mode N
     - Mode shift
   * - ``pclk_w``
     - 7.5 ns, selected
     - runs, not selected
     - blocked
   * - ``pclk_n``
     - runs, not selected
     - 11.25 ns, selected
     - blocked
   * - ``sclk``
     - 11.25 ns
     - 16.875 ns
     - blocked
   * - ``tck``
     - blocked
     - blocked
     - 40 ns on both roots

The processing root is a glitch-free mux of ``pclk_w`` and ``pclk_n`` made of two clock gates and an OR gate. ``mode_sel`` is synchronized on ``pclk_w`` alone, and the ``pclk_w`` side decides every handover: at one edge it closes its own gate and raises a request that is synchronized on ``pclk_n`` and opens the ``pclk_n`` gate two ``pclk_n`` edges later. The request is not withdrawn until the ``pclk_n`` gate is seen open, and the ``pclk_w`` gate opens again only once the ``pclk_n`` gate is seen closed. One gate therefore always closes before the other opens, even when ``mode_sel`` changes again during a handover, and no output pulse is shorter than half a ``pclk_w`` period (3.75 ns, and 3.333 ns at the 150 MHz grade of release 3.0). A mux that synchronizes the select on both clocks and cross-couples the enables was simulated first and gave pulses of 1.4 to 1.8 ns when the select changed again during a handover. The mux's own registers are plain flip-flops without reset, outside every scan chain, because they are clocked ahead of the test muxes, and each of them changes only on its own clock. A reset closes each gate on its own clock (section Resets). Static test muxes put ``tck`` on the processing root and on the sample root when ``test_mode`` is high.

The mux follows a select of ``pclk_w`` at once, and a select of ``pclk_n`` only once the synchronized select has stood high for 128 ``pclk_w`` cycles (960 ns, and 853 ns at the 150 MHz grade). ``pclk_w`` is fast enough for the ``sclk`` of either mode, so the hold-off costs nothing. A handover to ``pclk_n`` can start only after 128 ``pclk_w`` cycles with the select high, and the handover back follows a fall of the select, so at most one handover to ``pclk_n`` and one handover back start in any 128 ``pclk_w`` cycles, however often ``mode_sel`` changes. In the specified order every handover to ``pclk_n`` follows at least 130 ``pclk_w`` cycles against the slow ``sclk``, which move the output reads later by a third of that time (325 ns, and 289 ns at the 150 MHz grade), more than a handover and its reversal cost, so the losses of successive switches do not add up. The worst single ordering is a fall of ``mode_sel`` just after the hold count completes, which reverses a handover that has just started. Section Release 3.0 bounds its cost and gives the margin that it leaves. After a processing reset the root starts on ``pclk_w``, and with ``mode_sel`` high it moves to ``pclk_n`` in the same way.

W and N switch at run time without reset. For W to N the converter lowers ``sclk`` first and ``mode_sel`` rises after. For N to W ``mode_sel`` falls first and ``sclk`` rises after. ``pclk`` is then never slower than 1.5 times ``sclk`` except during the few cycles of the mux handover, and the output deadline margin must cover that pause. The root reaches ``pclk_n`` at least 128 ``pclk_w`` cycles after ``mode_sel`` rises, and until then ``pclk_w`` runs against the slow ``sclk``. With ``pclk_w`` against ``sclk`` at 59.26 MHz (ratio 2.25) the frame start rule still reads sample 47 of a block after it is written.

Resets
------

``prst_n`` resets the processing domain and ``srst_n`` the sample domain. Either reset passes two ``pclk_w`` stages and asks the clock mux to stop. The mux closes the ``pclk_w`` gate on ``pclk_w`` and passes a halt to ``pclk_n``, which closes the ``pclk_n`` gate on ``pclk_n``, and it reports the root stopped once both gates are seen closed. The processing domain is cleared at the next ``pclk_w`` edge, so no processing register is cleared while its root runs and no gate enable changes at a time that its own clock does not set. A stop that has begun ends in the clear even when the reset is released first. The sample side of every crossing is cleared only after the processing side, and it is released two ``sclk`` edges after the sample reset and ``prst_n`` are both high, whatever the processing side does. The beam is turned off two ``sclk`` edges after ``prst_n`` falls, and at once when ``srst_n`` falls, and stays off until the sample side has been cleared. What each reset does alone and together, and its minimum length, are given in :doc:`interface`.

RTL freeze
----------

The RTL is frozen at commit ``a74fc5b``, the last commit that changed ``rtl/`` before release 1.0. Release 1.1 changed it as patches on a copy, releases 2.0, 3.0 and 4.0 in the sources, release 4.1 again as a patch on a copy, and release 4.2 in the sources, each for the reason that its section gives. From the freeze on an RTL change needs a reason from a report, a review or a failing test, and the reason goes into its commit message and run record.

The outline follows from the frozen RTL's measured cells at the 52% starting utilization. With every flip-flop counted as its scan twin, a channel holds 502,915 um\ :sup:`2` of cells and two SRAMs of 96,266 um\ :sup:`2` each, which gives a strip of 2886.72 x 472.50 um. The spine holds 83,033 um\ :sup:`2` of cells beside its two SRAMs and is 196.56 um tall, because the rows above the output SRAM carry every net between the spine and the column. The east column holds 359,592 um\ :sup:`2` of cells (the IFFT, the bin sum and the clock roots) in 324.96 x 2129.40 um. With four strips, the spine, three plain channels and a margin of 20.16 um each, the die is 3254.88 x 2169.72 um, 7.062 mm\ :sup:`2`, at 1.50:1. :doc:`flow` gives the derivation step by step.

Release 1.1
-----------

Release 1.1 changes what a delay packet with a value above 4096 (16 samples) does. Release 1.0.1 ignores such a packet, and the delay in force stays as it was. From release 1.1 the packet sets the delay to 4096, the largest that the rotator applies, at the named block and in the addressed channels. It is otherwise handled like any other delay packet. The delay field is 13 bits wide, which allows values up to 8191. Forwarding, the hop count, ``ahead``, pages and coefficient writes do not change. :doc:`interface` gives the rule at the ports.

Release 1.1 was made as a metal-only ECO of the routed release 1.0.1 tile, with its RTL, model and test changes as patches on a copy of the sources. From release 2.0 those changes are part of the sources, and ``make`` builds release 2.0. Releases 1.0.1 and 1.1 build from their own commits, which the README names.

Release 2.0
-----------

Release 2.0 keeps the function of release 1.1 exactly, cycle for cycle at every port, and lowers the power of both levels with a new layout of each. Every target of release 1.1 stands, and so do the outlines of both levels, the spare cells and the latency of 164 ``sclk`` in both modes. The goal is sign-off power in mode W at the typical corner on the whole ``workload`` run at least 15% below release 1.1, so at most 44.3 mW for a channel and 216.8 mW for the tile, and about 20% is aimed at.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The table gives the sign-off power of the release 1.1 layouts by cell class, from the sign-off's own power report of each level (``runs/2026-12-24-power-breakdown.rst``). The tile's own figure leaves out its four channels, which the sign-off counts at their own runs' 52.13 mW each.

.. list-table::
   :header-rows: 1

   * - Class
     - Channel (mW)
     - Tile without channels (mW)
   * - Scan flip-flops
     - 27.65
     - 22.96
   * - of which FFT or IFFT delay lines
     - 14.63 (2,204 flip-flops)
     - 14.76 (2,374 flip-flops)
   * - Clock tree buffers
     - 7.22
     - 7.09
   * - Combinational cells
     - 9.97
     - 7.99
   * - SRAMs
     - 7.21
     - 8.26
   * - Total
     - 52.13
     - 46.53

A delay-line flip-flop takes 6.6 uW, almost all of it internal power of its clock pin, because every word of a line is clocked in every pipeline cycle. The delay lines are thus 28% of a channel and 32% of the tile's own power, and the leaves of the clock tree that feed them take a further share of the tree buffers.

Banked delay lines
~~~~~~~~~~~~~~~~~~

A delay line of D words whose depth is 8 or more is split into K banks of D/K words. The banks take the incoming words in turn. One free-running 3-bit bank counter in each transform, clocked by the pipeline clock and reset with the lines, selects the bank that shifts at the coming edge in every banked stage, and only that bank's clock gate opens. A stage of four banks reads the counter's low two bits. The line's output is the last word of the selected bank, read through a K:1 multiplexer. A word written into bank b reaches the bank's last place after D/K shifts of that bank, which is D pipeline cycles, and is read in the cycle that selects bank b again, just before the bank's next shift overwrites it. The line's output is therefore the word written D pipeline cycles earlier, as in a shift line, from any start state that reset gives (every word and the counter at zero), for any frame position and any pattern of idle cycles, because idle cycles stop the pipeline clock and so stop the counter and every bank together.

.. list-table::
   :header-rows: 1

   * - Line (FFT stage, IFFT stage)
     - Depth D
     - Banks K
     - Words clocked a cycle
   * - FFT 1, IFFT 6
     - 32
     - 8
     - 4
   * - FFT 2, IFFT 5
     - 16
     - 8
     - 2
   * - FFT 3, IFFT 4
     - 8
     - 4
     - 2
   * - FFT 4 to 6, IFFT 1 to 3
     - 4, 2, 1
     - shift line
     - 4, 2, 1

Lines of depth 4 and less stay shift lines. Splitting the depth-4 line into two banks would save about 0.5 mW a channel, but would cost two gates, a 2:1 multiplexer on each of 36 bits and a multiplexer level in the butterfly path. Each bank's clock gate is the ``ttd_clock_gate`` wrapper, behind the stage's own gate on ``in_valid``, with ``scan_en`` on its test enable, so every bank shifts in scan shift and the scan chains pass through the banks as through any other register.

The saving is estimated from the table. Stages 1 to 3 of the FFT hold 1,952 delay-line flip-flops and take 12.98 mW of it. Their lines take about 7.20, 3.83 and 1.95 mW. With K banks a line clocks D/K of its D words, so the lines would take about 7.20/8 + 3.83/8 + 1.95/4 = 1.87 mW, and about 11.1 mW a channel is saved in the flip-flops. Part of the leaf tree (about 45% of the channel's clock sinks) then toggles in one cycle of K, which should save another 1 to 2 mW. The multiplexers and gates cost about 0.5 mW. The expected channel figure is about 39 to 41 mW, 21 to 25% below release 1.1. The IFFT's banked lines (stages 4 to 6) are 20, 19 and 18 bits a part, 2,080 flip-flops, so the tile's own figure should fall by about 10.5 to 11.5 mW, and the tile with its channels to about 198 to 200 mW.

The cost is about 660 cells (+2.3%) and 7,300 um2 (+1.5%) of a channel's standard cells, almost all of it the multiplexers: an 8:1 multiplexer on each of 34 and 36 bits and a 4:1 multiplexer on 36 bits, with 20 gates and three counters. With the outline frozen, the channel's starting utilization rises from 51.9% to 52.5%, and the tile's column from 52.0% to 53.5%. The specification's starting utilization is 52%, and the project's floorplan check allows 4 points either way, so this is a deviation of 0.5 and 1.5 points that the frozen outline forces, and it is listed as such. The multiplexer puts one more level (about 0.5 ns at the slow corner) between the line's last word and the butterfly adders, a path that had more slack than the channel's worst path through the calibration multiply. On the layout the channel's worst path moved into the FFT (stage 2 output into the W64 twiddle multiply), and the worst path through a bank multiplexer has 0.815 ns of slack (record of release 2.0). The bank clocks come one gate later than the pipeline clock, which the tree balances, and the paths into the banks get hold repair at the fast corner like any other.

Measures not taken
~~~~~~~~~~~~~~~~~~

The SRAMs already select a port only in a cycle with an access, and their read data registers (32 flip-flops, 0.25 mW a SRAM) are left free-running. The transforms' multipliers need no operand isolation in the eight cycles between blocks, because the pipeline clock of each transform stops there and their operands hold, and the calibration multiply takes its operands from registers behind their own clock gates. The rotator's pipeline (5.9 mW a channel) is clocked in every cycle. Gating it in the eight cycles between blocks would save about 8/72 of it, 0.6 mW, and is not done. The clock tree is left to the tree builder.

Release 3.0
-----------

Release 3.0 adds a 150 MHz speed grade. One layout of each level is signed off at two grades: the specification's, with every target of release 2.0, and the 150 MHz grade, whose periods are in the table. Everything else is the same at both grades: uncertainties, derates, the port delays as absolute figures, skew and insertion delay limits, IR drop, the outlines, the cell ceilings, the spare groups and the latency of 164 ``sclk`` in both modes. The shortest ``pclk`` pulse during a mode switch must be at least half the ``pclk_w`` period of the grade, 3.75 ns and 3.333 ns. The function at the tile's ports is that of release 2.0, cycle for cycle.

.. list-table:: Clock periods (ns)
   :header-rows: 1

   * - Clock
     - Specification's grade
     - 150 MHz grade
   * - ``pclk_w``
     - 7.5
     - 6.667
   * - ``pclk_n``
     - 11.25
     - 10.0
   * - ``sclk``, mode W
     - 11.25
     - 10.0
   * - ``sclk``, mode N
     - 16.875
     - 15.0
   * - ``tck``
     - 40
     - 40

The constraints take the four periods from variables (:doc:`constraints`), which each sign-off configuration sets for every mode. The flow builds and repairs the layout at the 150 MHz grade, and every bound that derives from a period is derived again from the grade's ``pclk_w`` period.

Where the time goes
~~~~~~~~~~~~~~~~~~~

Timed at 6.667 ns, the routed release 2.0 layouts miss by 0.224 ns at the channel (202 endpoints) and 0.360 ns at the tile (7 endpoints) in the sign-off's timing. The flow's own timing of the same layouts puts 580 channel endpoints and 21 tile endpoints below +0.1 ns. They fall into these classes (``runs/2026-12-24-grade-150-paths.rst`` lists every class with its worst path).

.. list-table:: Release 2.0 layouts at 6.667 ns, slow corner, mode W
   :header-rows: 1

   * - Class
     - Endpoints under +0.1 ns
     - Worst slack (ns)
     - Worst path
   * - Multiplies and butterflies of the FFT, calibration and rotator
     - 540
     - -0.303
     - 29 cells, 5.96 ns of cells, in the W64 twiddle multiply of the FFT
   * - Channel reset distribution (recovery)
     - 71
     - -0.142
     - 19 cells, ``prst_n`` through the channel's reset tree
   * - Tile into a channel's ``prst_n``
     - 4
     - -0.334
     - 2.75 ns of setup at the pin, the channel's whole reset tree
   * - IFFT stage 4 into its W64 twiddle multiply
     - 17
     - -0.200
     - 26 cells, 5.80 ns of cells

The register-to-register paths lose almost nothing in wires (under 0.05 ns a path). Their cells are slow because repair at 7.5 ns stopped once the period was met: the worst multiply paths run through ``sg13g2_inv_1`` driving 4 to 8 loads at 0.3 to 0.4 ns a stage. The reset classes are long because the channel's reset net is a chain of slew buffers behind the port.

Placed and globally routed at the 150 MHz grade, with repair at the new period and the slow corner's wire values, release 2.0's RTL leaves no channel endpoint under +0.335 ns. The same cells' delay on the worst paths falls from about 5.7 to about 5.2 ns. At the tile two classes stay under +0.5 ns: the IFFT stage 4 into its twiddle multiply (+0.331 ns) and the path into each channel's ``prst_n`` (+0.336 ns, with 2.03 ns of it as setup at the pin).

Fixes
~~~~~

.. list-table::
   :header-rows: 1

   * - Class
     - Fix
     - Cells
     - Output deadline margin
   * - Multiplies, butterflies and the IFFT twiddle multiply
     - Synthesis and repair at the 150 MHz period, with wire estimates at the slow corner's capacitance (1.12 times the nominal, as the sign-off's slow extraction)
     - 680 more in a channel (+2.4%) at synthesis
     - none, no stage is added
   * - Channel reset distribution and the tile's path into ``prst_n``
     - A reset stage in each channel: one register, cleared at once by ``prst_n`` and loading 1, whose output ORed with ``test_mode`` resets every processing register of the channel. The port then drives one clear pin, and the channel's reset tree starts at a register on its own ``pclk`` tree.
     - 2 a channel (register and OR gate)
     - none, the stage is on the reset and not on the data path
   * - Global-route overflow at the spine's east end
     - The output SRAM stands 14.4 um clear of the spine's east end, and the tile keeps back 0.15 of Metal3 in place of 0.2
     - none
     - none

No pipeline stage is added, so the latency schedule of release 2.0 stands at both grades, and the output deadline margin stays 7.0 ``sclk`` in W and N.

The reset stage releases a channel's processing registers one ``pclk`` cycle after the tile's processing crossing reset. Reset assertion is unchanged, since the stage is cleared by level. After the tile's crossing reset releases at edge k0, the channel's stage loads 1 at k0 + 1 and its registers leave reset at k0 + 2. The earliest ``frame_start`` and the earliest ``cfg_*`` write leave the tile's registers at k0 + 3, after a two-stage synchronizer, so a channel samples them two cycles after it has left reset. Every channel register that could move in the extra cycle is a datapath register whose valid is low. All four channels share the ``pclk`` root and one reset net, so they leave reset at the same edge, and the bin sum's alignment assertion still holds. The specification's minimum reset length (135 ns) needs no clock edge for the stage, since it is cleared by level.

The margin at the output deadline must cover the pauses of the processing root in a mode switch and the unknown phase of ``sclk``. The clock mux (``ttd_clock_mux``) stops the root for up to three ``pclk_n`` cycles from W to N (33.75 ns at the specification's grade, 30.0 ns at the 150 MHz grade) and for three ``pclk_w`` cycles from N to W (22.5 and 20.0 ns). A fall of ``mode_sel`` just after the mux's hold count completes reverses a handover that has just started, and the handover to ``pclk_n`` must finish before the handover back can start. Take the ``pclk_w`` edge at which the ``pclk_w`` gate closes and the request rises as time 0, and each crossing as taken at the first edge of its clock after the change, which is at most one period later. The ``pclk_n`` gate opens at most two ``pclk_n`` periods after 0 and passes pulses from the next ``pclk_n`` edge on. The ``pclk_w`` side sees it open at most one ``pclk_w`` period later and withdraws the request at the next ``pclk_w`` edge. The ``pclk_n`` gate closes two ``pclk_n`` edges after the withdrawal, at most two ``pclk_n`` periods after it passed its first pulse, and the ``pclk_w`` gate passes its next pulse at most three ``pclk_w`` periods after that. Every ``pclk_n`` edge in between passes the root, and a ``pclk_n`` period is 1.5 ``pclk_w`` periods at both grades, so the ``pclk_n`` pulses repay two thirds of the time for which they run. One reversal therefore costs at most three ``pclk_n`` periods and two ``pclk_w`` periods of ``pclk_w`` progress (48.75 ns, and 43.33 ns at the 150 MHz grade), while ``sclk`` may already run at its mode W rate. It then leaves at least the least margin of mode W less that cost, 79.21 - 48.75 = 30.46 ns and 69.92 - 43.33 = 26.59 ns, for a fall at any time and at any slot of the block, and the hold count does not change this bound. Losses of successive switches do not add up (section Clocks and modes).

The four handshake crossings of a reversal may each add up to their 5 ns bound, which an RTL simulation does not show. The derived margin of one reversal, and the least margin measured in any ordering, must therefore be at least 4 x 5 = 20 ns at either grade. Both grades meet it with the derived bound, by 10.46 and 6.59 ns.

``scripts/measure_output_margin.sh 133`` and ``150`` measure it on the RTL, the 150 MHz grade on the derived bench of :doc:`checks`, and ``make check-output-margin`` runs the script at the grade of the checks. Besides the bench's three runs, the script adds the switch orderings below to its copy of the bench (``scripts/grade_bench.py --orderings``). The 48 orderings of the release 3.0 review are 36 runs with ``mode_sel`` dropped 10, 15 or 20 ns after it rises (``+quick_hold``) and 12 with ``sclk`` raised in the slot after ``mode_sel`` falls (``+fast_back``). The table gives the least margins on the RTL of release 4.3.

.. list-table:: Least output deadline margin, measured
   :header-rows: 1

   * - Run or ordering
     - Specification's grade
     - 150 MHz grade
   * - W (``workload``)
     - 79.21 ns (7.04 ``sclk``)
     - 69.92 ns (6.99 ``sclk``)
   * - N (``mode_n``)
     - 118.34 ns (7.01 ``sclk``)
     - 107.72 ns (7.18 ``sclk``)
   * - W to N to W (``switch``)
     - 79.21 ns
     - 70.05 ns
   * - 48 orderings of the release 3.0 review
     - 55.38 ns
     - 48.01 ns
   * - Bursts: three or five changes of ``mode_sel`` 5 to 100 ns apart, or four switches of 40 to 200 ns (40 seeds)
     - 78.76 ns
     - 69.92 ns
   * - Chains of holds of 128 to 140 cycles (40 seeds)
     - 49.33 ns
     - 40.41 ns
   * - Return from N, aimed at a slot of the block (40 seeds)
     - 58.03 ns
     - 50.65 ns
   * - One switch whose fall reverses a handover that has just started, aimed at slots 19 to 21 (40 seeds)
     - 41.39 ns
     - 38.22 ns

The reversal leaves the least margin, 21.39 ns above the 20 ns target at the specification's grade and 18.22 ns at the 150 MHz grade, and more than the derived bound at both. Every output word of these 691 runs a grade is correct, and no assertion fires. ``output_overrun`` reads the written count through its synchronizer and fires below a margin of two ``sclk`` periods, 22.5 ns (20.0 ns at the 150 MHz grade), and the script fails a run in which it fires. The figures come from ``runs/2026-12-26-mux-stop.rst``.

Static IR drop grows with the switching power, which scales with the clock frequency. Release 2.0 dropped 0.10% at the channel and 0.16% at the tile against 1.5% a level, so the 12.5% higher frequency leaves the grid as it is. On the release 3.0 layouts the sign-off measured 0.106% at the channel and 0.233% at the tile at the 150 MHz grade.

The layouts of release 3.0 meet both grades. At 6.667 ns the sign-off's worst setup slack is +0.402 ns at the channel (the calibration SRAM's read into its data register) and +0.887 ns at the tile, and the flat tile has +0.385 ns. Hold is +0.100 ns at the channel and +0.117 ns at the tile at the fast corner. The figures and the runs are in ``runs/2026-12-24-release-3.0.rst``.

Synthesis at 6.667 ns maps the channel into 680 more cells (29,571), so the channel's starting utilization rises from 52.47% to 52.95%, while the tile's column falls from 53.47% to 53.19% and its spine stands at 48.6%. The deviation from the specification's 52% grows by 0.48 points at the channel, because the frozen outline leaves no room for the cells that the faster grade needs, and is listed.

Measures not taken
~~~~~~~~~~~~~~~~~~

A pipeline stage in each multiply would give about 2.5 ns a path, but each stage costs one ``pclk`` of the output deadline margin, and repair closes the grade without one. Review finding P2 (one bank counter per stage, whose bank-permuting mutants survive) is not fixed in release 3.0, because it changes the transforms and the grade does not need it. A register at the channel boundary on ``frame_start``, ``frame_tag`` and the ``cfg_*`` ports is not needed either: their worst path at the tile has 0.887 ns of slack at 6.667 ns.

Release 4.0
-----------

Release 4.0 recovers standard-cell area at fixed function and derives both outlines again from the smaller cells at the specification's starting utilization of 52%. The function at the tile's ports is that of release 3.0, cycle for cycle, with the latency of 164 ``sclk`` in both modes, and every target of release 3.0 stands at both grades. Power in mode W at the typical corner must not exceed release 3.0's (channel 41.42 and 46.43 mW, tile 202.20 and 226.67 mW at the specification's and the 150 MHz grade), and neither die may grow beyond release 3.0's.

Release 3.0's outlines were those of release 1.0.1, and its cells had grown since (``runs/2026-12-24-area-release-3.0.rst``; :doc:`area_by_class` gives the same table for release 4.0). A channel starts at 52.95% and the tile's column at 53.19%, so for 52% inside the same dies a channel must give back 12,733 um\ :sup:`2` of its 516,726 um\ :sup:`2` and the column 8,233 um\ :sup:`2`. The spine starts at 48.62%, a floor that its two SRAMs set. The arithmetic holds 45% of a channel's area, and its largest blocks are the general complex multiplies: the calibration multiply (50,063 um\ :sup:`2`) and the W64 twiddle multiplies of the FFT (48,672 um\ :sup:`2`) and the IFFT (67,479 um\ :sup:`2`).

Measures
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 26 28 24

   * - Measure
     - Area saved at synthesis (6.667 ns)
     - Worst path through it at 6.667 ns
     - Output deadline margin
   * - Three products in each general complex multiply
     - calibration 5,055 um\ :sup:`2`, FFT 9,527 um\ :sup:`2`, IFFT 10,031 um\ :sup:`2` (units with their sums, scan flip-flops counted)
     - +0.283 ns from the calibration SRAM's capture register through the coefficient sum, +0.306 ns into the FFT's products, +0.697 ns into the IFFT's (release 4.0 layouts, flow's final timing)
     - none, no register is added
   * - One bank counter per transform (review finding P2)
     - 5 flip-flops in each transform, about 320 um\ :sup:`2` with scan
     - none, the select keeps its place
     - none
   * - Registers that timing does not need
     - none taken
     - the arithmetic stages hold 5.2 to 6.2 ns of cells each (``runs/2026-12-24-grade-150-paths.rst``), so no two share one period
     - none

A complex multiply of a = a_re + j a_im by b = b_re + j b_im forms k1 = b_re (a_re + a_im), k2 = a_re (b_im - b_re) and k3 = a_im (b_re + b_im), and takes k1 - k3 as the real part and k1 + k2 as the imaginary part. Each sum is one bit wider than its operands and each product one bit wider than before, so every step is exact in integer arithmetic and the rounded and saturated outputs equal those of the four-product form for every input. The multiply keeps its two stages. The W64 table gives each twiddle's real part, sum and difference, so the coefficient sums of the transforms come from a register and cost no delay. The calibration registers the bin's sum one cycle ahead, beside the delayed bin, and forms the coefficient's sum and difference after the SRAM's capture register, because the SRAM's read into that register leaves only 0.42 ns. The transforms form their data sum from the stage output register in front of the multiply. :doc:`fft` gives the form and its widths.

Every banked stage of a transform clocks its bank counter with the same pipeline clock and reset and steps it by one at every edge, so one three-bit counter per transform gives every stage the same select in every cycle, idle cycles and resets included. Stages with four banks take its two low bits. The counter's own mutants that only permute the banks remain, one set per transform in place of three.

With both measures the synthesized channel holds 503,461 um\ :sup:`2` with scan, 13,265 less than release 3.0's 516,726, and the tile's own cells 434,652 um\ :sup:`2`, 16,815 less than release 3.0's 451,467, in 28,289 and 21,121 cells. These level figures, which the outlines use, differ from the sum of the unit figures in the table (about 14,900 um\ :sup:`2` for a channel and 10,350 um\ :sup:`2` for the tile), because each level is synthesized whole and its combinational logic comes out differently from that of its units alone. The flip-flop counts agree with the design: a channel has 12 fewer in the calibration and, in the FFT, 16 more twiddle and 3 counter flip-flops against 31 fewer products and 8 fewer bank counter bits.

The release 4.0 layouts meet the 150 MHz grade with less margin than release 3.0. In the flow's final timing the channel's worst path is ``u_calibration.delayed_im[1]`` into the three-product registers (+0.256 ns), and the tile's is a channel's rotator output into the bin sum (``u_channel0`` into ``u_bin_sum.sum_i[12]``, +0.636 ns, against +1.351 ns in release 3.0), where the cells from the channel pin to the register grew from 3.63 to 4.34 ns. That path is the known risk of the requirements (the bin-wise sum in one processing cycle), and the flat timing check reads it with both levels' netlists. The sign-off figures are in ``runs/2026-12-24-release-4.0.rst``.

Outlines
~~~~~~~~

The outline of each level is derived from its synthesized cells at 52% and is no longer frozen. The channel's core takes the whole number of rows whose strip, filled to 52%, gives the tile the aspect ratio nearest 1.5, and the spine and the column follow as before (:doc:`flow`). Pins keep their sides, the plain channels stay 20.16 um, and the spare groups keep their grids.

.. list-table::
   :header-rows: 1

   * - Level or region
     - Release 3.0
     - Release 4.0
   * - Channel die (um)
     - 2886.72 x 472.50, 1,363,975 um\ :sup:`2`
     - 2884.80 x 472.50, 1,363,068 um\ :sup:`2`
   * - Channel starting utilization
     - 52.95%
     - 51.99%
   * - Tile die (um)
     - 3254.88 x 2169.72, 7,062,178 um\ :sup:`2`
     - 3245.76 x 2169.72, 7,042,390 um\ :sup:`2`
   * - Tile column
     - 324.96 um wide, 53.19%
     - 317.76 um wide, 51.93%
   * - Tile spine
     - 196.56 um tall, 48.62%
     - 196.56 um tall, 48.64%, the floor of its SRAMs and their halos with 13 rows
   * - Aspect ratio
     - 1.50
     - 1.50

The channel saves little die area, because its cells fell by about what 52% asked for, and the strip keeps 123 rows. The tile saves 19,788 um\ :sup:`2` in its column. The new die areas stand as goals of the project's sign-off configurations at both grades.

The flow estimates wires with layer values fitted to each level's own sign-off extraction (``runs/2026-12-24-estimate-fit.rst``), so that global route reads the long tile paths nearer the sign-off.

Measures not taken
~~~~~~~~~~~~~~~~~~

A register after each data sum would give the transforms' multiplies about 0.5 ns, but costs one ``pclk`` of the output deadline margin a stage, and the trial layouts meet the grade without it. Reading the calibration coefficient one cycle earlier, so that its sums could be registered, would move the coefficient read against the held writes of the coefficient port and was not taken.

Release 4.1
-----------

Release 4.1 adds a row-wide configuration header. Calibration changes the page of every tile of a row at one block boundary (a temperature step, a band change), and boresight tests set one delay in every element. Until release 4.0.1 that takes one packet per tile, each addressed by its hop count. From release 4.1 bit 15 of a delay or page header is ``row``, and every tile that the header passes acts on it whatever its hop, under the same ``all``, ``channel`` and ``ahead`` rules. The forwarded header keeps the bit and takes hop - 1 like every header of type 1 to 3, and a tile that receives a row header with hop 0 queues one change. Bit 15 of a coefficient header and of any other type changes nothing, and a header with bit 15 clear behaves exactly as in release 4.0.1, cycle for cycle, with the latency of 164 ``sclk`` in both modes. Because packets and block strobes keep their slots through every tile's matching delay, one row header changes every tile of a row at the same block of the beam. :doc:`interface` gives the rule at the ports, its meetings with other requests and what a row that mixes releases does.

In the parser a header is taken when its hop is 0 or, for types 1 and 2, when bit 15 is set. Nothing else changes: the same request is built, in the same cycle, and no register is added.

Release 4.1 was made as a functional ECO on the routed tile of release 4.0.1, before the masks are cut. The RTL and the scripts of release 4.0.1 stayed as they were, so that ``make`` built its database, and the RTL change was a patch in ``eco/`` that ``make`` applied to a copy. The patched RTL is synthesized as the flow synthesizes a level, as the reference of the equivalence check. The ECO stage adds the new gates in free sites (sites that hold only fill cells) near the parser's decode, connects them, routes only the nets that change, fills the rows again and writes the GDS and the hand-off views. No other cell moves, the spare cells stay free for changes after the masks, and the channel is that of release 4.0.1, byte for byte in GDS. Every target and figure of release 4.0.1 stands at both grades, and power may rise by no more than the new cells draw. :doc:`flow`, section Release 4.1 change, gives the change and its figures. From release 4.2 the row header is part of the sources, and the scripts of the change run only at the release 4.1 commit.

Release 4.2
-----------

Release 4.2 takes the row header of release 4.1 into the sources and sets five behaviours of the configuration path, the reset release and the clock mux. A stream without resets, bursts of headers or changes of ``mode_sel`` in quick succession passes the tile as in release 4.1, cycle for cycle, and the latency stays 164 ``sclk`` in both modes.

- The configuration FIFO holds 16 requests. It passes a delay or page request to the channels in every ``pclk`` cycle and waits one cycle only after a coefficient request, which needs two packet words. The depth follows from the longest pause of the processing root (:doc:`top`, section Packets and configuration), so a delay or page header in every slot reaches its queue within the 16 slots that the interface gives, through a reversed mux handover too.
- A block start reaches the sample side of the crossings only if that side took the block's first sample. A block start near the release of a reset becomes block 0 with its own samples or is missed, and after ``srst_n`` a strobe that the crossing side misses can still start the framing, so ``casc_out_blk`` marks a block that leaves with the beam off.
- The clock mux follows a select of ``pclk_n`` only once it has stood for 128 ``pclk_w`` cycles, and a select of ``pclk_w`` at once, which bounds the pause that any sequence of ``mode_sel`` changes costs (section Clocks and modes).
- Either reset stops the processing root before the processing domain is cleared, when an edge already on its way has reached the coefficient SRAMs, so a write in flight lands or is lost and no other address changes. Release 4.3 makes each gate close on its own clock.
- The sample side of every crossing is cleared only while the processing root is stopped, so ``srst_n`` leaves every configuration FIFO word whole while the processing side can still read it. It is released two ``sclk`` edges after the sample reset and ``prst_n`` are both high, independently of the processing side, so the beam takes a block start from the 5th ``sclk`` edge after the release of ``srst_n`` and from the 3rd after the release of ``prst_n`` alone (:doc:`interface`, section Resets).

The tile is laid out again from the release 4.2 RTL. The spine grows by two rows to 204.12 um with the larger FIFO, and the plain channels between the stacked strips and west of the column narrow from 20.16 to 16.38 um, so that the die, 3242.88 x 2169.72 um (7,036,226 um\ :sup:`2`), stays within release 4.0's. The margins at the west, north and south edges stay 20.16 um. The channel, whose RTL is that of release 4.0.1, keeps release 4.0.1's layout byte for byte in GDS. Every target of release 4.1 stands at both grades, except the output deadline margin of one reversed handover at the 150 MHz grade, which release 4.3 meets. The review of release 4.2 and what was done about each finding are in :doc:`design_review`.

Release 4.3
-----------

Release 4.3 changes the clock mux and the order in which a reset stops and clears the processing domain. A stream without resets passes the tile as in release 4.2, cycle for cycle, except that the pauses of the processing root in a mode switch are shorter. The latency stays 164 ``sclk`` in both modes, and after the release of either reset the root restarts, and both sides of the crossings leave reset, at the same edges as in release 4.2. With ``mode_sel`` high the handover to ``pclk_n`` after a reset comes one ``pclk_w`` edge earlier.

- The ``pclk_w`` side closes its gate and raises the request to ``pclk_n`` at one edge, and the enable of the ``pclk_w`` gate is the second stage of a synchronizer of the ``pclk_n`` enable. The request is withdrawn at the edge after the ``pclk_n`` gate is seen open. One reversed handover then costs at most three ``pclk_n`` periods and two ``pclk_w`` periods of ``pclk_w`` progress and leaves at least 30.46 and 26.59 ns of output deadline margin (section Release 3.0). ``output_overrun`` reads a synchronized count and fires below two ``sclk`` periods (22.5 and 20.0 ns), so it no longer fires on any legal ordering.
- No register of the clock mux has a reset. Either reset asks the mux to stop through two ``pclk_w`` stages, each gate closes on its own clock, and the processing domain is cleared one ``pclk_w`` edge after the mux reports both gates closed (section Resets). A coefficient write in flight when a reset falls lands or is lost, and no other address changes, for a fall at any time. The stop state and the closed gates are stored as ones, so a start from all ones is a stopped mux with the processing clear asserted, and the RTL's assertions check only once their reset has acted.
- The sample side of the crossings is cleared with or after the processing side, through two ``sclk`` stages under ``prst_n`` alone, and the request is held until the sample side is seen in reset, so it is cleared even when ``prst_n`` rises before the stop has ended. A reset of its own turns the beam off two ``sclk`` edges after ``prst_n`` falls, as in release 4.2, and keeps it off until the sample side has been cleared. The FIFO's ``overflow`` and ``output_overrun`` are disabled while the other side of their crossing is in reset.

The tile is laid out again from the release 4.3 RTL with the floorplan rules of release 4.2. The column's cells set its width, which comes out 0.48 um wider, so the die is 3243.36 x 2169.72 um (7,037,183 um\ :sup:`2`). The channel keeps release 4.0.1's layout byte for byte in GDS.

Scan
----

Every register except the clock mux's own and the six ``root_stop``, ``process_clear``, ``cross_hold`` and ``u_sample_cross_sync`` registers of the clocking block, which ``pclk_w`` clocks ahead of the test muxes, is a scan flip-flop. Each channel has four chains and the top four, and no chain mixes ``sclk`` and ``pclk`` registers, so the two trees need no lockup latches between them. ``scan_en`` opens every clock gate.
