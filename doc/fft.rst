FFT and inverse FFT
===================

The channel transforms each frame with ``ttd_fft64`` and the top returns the bin sum to the time domain with ``ttd_ifft64``. Both are 64-point streaming radix-2\ :sup:`2` single-path delay feedback (SDF) pipelines with their delay lines in flip-flops. The FFT takes samples in natural order and delivers bins in bit-reversed order (decimation in frequency). The IFFT takes bins in that bit-reversed order and delivers time samples in natural order (decimation in time), so no reorder memory is needed between them. Both use ``ttd_cmul`` for the W64 twiddle multiply and the constant multiplier ``ttd_fft_twiddle16`` for the W16 step. The channel uses ``ttd_cmul`` again for calibration.

This chapter gives the arithmetic exactly. ``model/fft.py`` implements it in plain Python integers, and the unit test compares every output bit with it.

Pipeline and framing
--------------------

The pipeline advances only in a cycle with ``in_valid`` high. Every pipeline register, including the twiddle multipliers and the framing counters, is clocked by one ``ttd_clock_gate`` with ``enable = in_valid`` and ``test_enable = scan_en``. ``out_valid`` is a plain register of ``in_valid`` on the ungated clock, so it is high in the cycle after each ``in_valid`` cycle, and ``out_first``, ``out_index`` and the data are valid in that cycle.

A frame is 64 consecutive ``in_valid`` samples, the first marked by ``in_first``. ``in_first`` resets the input position counter to 0, and the counter then wraps at 64 on its own. Idle cycles may come between frames (normally 8), and also inside a frame, because they only hold the pipeline. Frames must be exactly 64 samples long. An ``in_first`` that comes early corrupts the frames still in the pipeline but not the frame that it starts.

The latency is LAT = 72 ``in_valid`` cycles for both units. If ``in_first`` is sampled in the ``in_valid`` cycle numbered 0, the first output of that frame comes from the ``in_valid`` cycle numbered 72 and is presented, with ``out_first`` high, in the cycle after it. Output m of the frame comes from ``in_valid`` cycle 72 + m. The 72 cycles are the 63 cycles of the six delay lines, one output register in each of the six stages and two registers in each of the two twiddle multiplies, less one because the last stage register is the output.

Note that a frame's outputs leave only while later samples enter. Whatever the gaps, the outputs 0 to 55 of frame b leave during samples 8 to 63 of frame b + 1, and outputs 56 to 63 during samples 0 to 7 of frame b + 2. The last output of a frame therefore leaves 72 ``in_valid`` cycles, and two idle gaps, after its last sample.

``out_first`` stays low after reset until a whole frame has passed, so it is first raised exactly 72 ``in_valid`` cycles after the first ``in_first``. ``out_valid`` is high after every ``in_valid`` cycle from reset on, and the outputs before that first ``out_first`` carry no frame.

.. list-table:: ``ttd_fft64`` ports
   :header-rows: 1
   :widths: 25 8 67

   * - Port
     - Dir
     - Description
   * - ``clk``, ``rst_n``
     - in
     - Processing clock, and an asynchronous active-low reset of every register.
   * - ``scan_en``
     - in
     - Opens the clock gate in scan shift.
   * - ``in_valid``
     - in
     - Advances the pipeline by one sample.
   * - ``in_first``
     - in
     - With ``in_valid``, sample 0 of a frame.
   * - ``in_re[15:0]``, ``in_im[15:0]``
     - in
     - Sample, two's complement. They should come from a register, because they reach the stage 1 adders directly.
   * - ``out_valid``
     - out
     - High in the cycle after each ``in_valid`` cycle.
   * - ``out_first``
     - out
     - With ``out_valid``, the first bin of a frame (bin 0).
   * - ``out_index[5:0]``
     - out
     - Natural bin number k of the bin on ``out_re``, ``out_im``. Bins leave in bit-reversed order.
   * - ``out_re[17:0]``, ``out_im[17:0]``
     - out
     - Bin, about DFT/16.

``ttd_ifft64`` has the same ports except for the following.

.. list-table:: ``ttd_ifft64`` differences
   :header-rows: 1
   :widths: 25 8 67

   * - Port
     - Dir
     - Description
   * - ``in_index[5:0]``
     - in
     - Natural bin number k of the input bin. Bins must arrive in bit-reversed order (position p carries bin bitrev(p)). An assertion checks the order, and the pipeline never reads this port, so synthesis leaves it unconnected.
   * - ``in_re[19:0]``, ``in_im[19:0]``
     - in
     - Bin, two's complement.
   * - ``out_index[5:0]``
     - out
     - Natural time index n of the output.
   * - ``out_re[15:0]``, ``out_im[15:0]``
     - out
     - Time sample, sat16(IDFT/16).

Arithmetic
----------

Each transform is a sequence of eight steps on a frame held as 64 complex integers v[p], where p is the position in the stream (0 to 63). Every step works on exact integers and then rounds and saturates its result as stated. Saturation clamps to the range of the stated two's complement width.

**Butterfly with span D.** For every pair of positions p and p + D with bit D of p clear, with a = v[p] and b = v[p + D]:

1. If the stage rotates and position p + D has its rotate bit set, b is replaced by -j b in the FFT, (b_im, -b_re), and by +j b in the IFFT, (-b_im, b_re). This is exact.
2. The sum a + b goes to p and the difference a - b to p + D, each part computed exactly.
3. A halving stage replaces each part x by (x + 1) >> 1, an arithmetic shift, which is x/2 rounded half up. An unscaled stage keeps x.
4. Each part is saturated to the stage width.

**Twiddle multiply.** v[p] is replaced by cmul(v[p], w[p]), where cmul is the ``ttd_cmul`` arithmetic with a shift of 14: the exact products re = a_re w_re - a_im w_im and im = a_re w_im + a_im w_re, then (x + 8192) >> 14 for each part (rounded half up), then saturation to the stage width.

**Twiddles.** The factor W64^e is quantized as w_re = round(16384 cos(2 pi e / 64)) and w_im = -round(16384 sin(2 pi e / 64)), rounded to the nearest integer (no value falls on a half). The IFFT uses the conjugate, w_im = +round(16384 sin(2 pi e / 64)). 16384 is 1.0 and every value fits 16 bits. The exponent at position p is:

- W64 step: e = (p mod 16) x (2 p4 + p5)
- W16 step: e = 4 (p mod 4) x (2 p2 + p3)

where pN is bit N of p. At exponent 0 the factor is (16384, 0) and the step returns its input unchanged. ``model/gen_twiddles.py`` writes the W64 table ``ttd_fft_twiddle64`` and the W16 multiplier ``ttd_fft_twiddle16`` from this rule.

FFT steps
~~~~~~~~~

The input v[p] is sample x[p], sign-extended. The output at position p is bin k = bitrev6(p).

.. list-table::
   :header-rows: 1

   * - Step
     - Operation
     - Rotate bit
     - Scaling
     - Width
   * - stage 1
     - butterfly, span 32
     - none
     - unscaled
     - 17 (cannot overflow)
   * - stage 2
     - butterfly, span 16
     - p5
     - unscaled
     - 18 (cannot overflow)
   * - W64 twiddle
     - multiply
     -
     -
     - 18, saturated
   * - stage 3
     - butterfly, span 8
     - none
     - halved
     - 18, saturated
   * - stage 4
     - butterfly, span 4
     - p3
     - halved
     - 18, saturated
   * - W16 twiddle
     - multiply
     -
     -
     - 18, saturated
   * - stage 5
     - butterfly, span 2
     - none
     - halved
     - 18, saturated
   * - stage 6
     - butterfly, span 1
     - p1
     - halved
     - 18, saturated

The four halvings make the bins DFT/16, within 4 LSB for inputs that do not saturate (about 3 LSB at worst in the unit test). No step saturates while every input sample has a magnitude of at most 32767, because each step then stays within 64 x 32767 scaled by its halvings. Samples beyond that circle, with both parts near full scale, can saturate the twiddle products and, at the single value 2\ :sup:`17`, the differences of stages 3 to 6. Most frames of random full-scale samples (each part -32768 or 32767) saturate the W64 product.

IFFT steps
~~~~~~~~~~

The input v[p] is bin S[bitrev6(p)]. The output at position p is time sample n = p. The result is sat16(IDFT(S)/16), where IDFT is the unnormalized inverse, the sum of S[k] exp(+j 2 pi k n / 64) over k.

.. list-table::
   :header-rows: 1

   * - Step
     - Operation
     - Rotate bit
     - Scaling
     - Width
   * - stage 1
     - butterfly, span 1
     - none
     - unscaled
     - 21 (cannot overflow)
   * - stage 2
     - butterfly, span 2
     - p0
     - unscaled
     - 21, saturated
   * - W16 twiddle
     - multiply, conjugate
     -
     -
     - 21, saturated
   * - stage 3
     - butterfly, span 4
     - none
     - halved
     - 20, saturated
   * - stage 4
     - butterfly, span 8
     - p2
     - halved
     - 19, saturated
   * - W64 twiddle
     - multiply, conjugate
     -
     -
     - 19, saturated
   * - stage 5
     - butterfly, span 16
     - none
     - halved
     - 18, saturated
   * - stage 6
     - butterfly, span 32
     - p4
     - halved
     - 16, saturated

The scaling comes late so that the rounding error stays within 4 LSB of the ideal result (about 3 LSB at worst in the unit test). The early stages are wide, but their delay lines are short.

Every value after a stage is a partial inverse transform of a subset of the bins, times a factor of magnitude one, and its magnitude is at most the largest magnitude of the ideal output before the final /16. When the ideal output fits 16 bits, that is at most sqrt(2) x 2\ :sup:`19` scaled by the halvings done so far, which leaves each width at least 29% of headroom: 741,455 in 21 bits (limit 1,048,575), 370,728 in 20 bits, 185,364 in 19 bits and 92,682 in 18 bits. No internal step saturates then, and only the final saturation to 16 bits can act, when the rounded result leaves the range by an LSB or two. Four coherent full-scale channels sum to at most 4 x (2\ :sup:`17` - 1) in each part, which is such an input. Bins from any other source are saturated inside, never wrapped.

Twiddle multipliers
-------------------

``ttd_cmul`` multiplies with three products instead of four. In its first cycle it registers b_re (a_re + a_im), a_im (b_re + b_im) and a_re (b_im - b_re). In the second it takes the first minus the second as the real part and the first plus the third as the imaginary part, rounds each part half up as (x + 2\ :sup:`SHIFT-1`) >> SHIFT, saturates to ``OUT_WIDTH`` bits and registers the result. Its latency is exactly two clock edges, it has no enable and every register has an asynchronous reset.

The caller forms the three sums, each one bit wider than its operands, so that every product and both combinations are exact and the outputs are bit for bit those of the four-product form for every input. A sum that is one bit too narrow wraps at the most negative operands, which the unit testbench shows. Each sum is placed where it adds no delay to the multiply, or as little as the operands allow:

.. list-table:: Sum inputs of ``ttd_cmul`` by instance
   :header-rows: 1

   * - Input
     - FFT and IFFT W64
     - Calibration
   * - ``a_sum``
     - Added from the stage output register in the cycle of the products
     - Registered a cycle ahead from ``delayed_re[0]`` and ``delayed_im[0]``
   * - ``b_sum``, ``b_difference``
     - Read from ``ttd_fft_twiddle64`` a cycle ahead and registered with ``twiddle64_re``
     - Added from the SRAM capture register in the cycle of the products

The W64 table holds the real part, the sum and the difference of each twiddle. A twiddle has a magnitude of at most 2\ :sup:`14`, so its sum and difference stay within 16 bits (at most 23,170) and are sign-extended at the multiply. Inside the FFT and IFFT the multiply runs on the gated clock.

.. list-table:: ``ttd_cmul`` parameters
   :header-rows: 1

   * - Parameter
     - Default
     - FFT W64
     - IFFT W64
   * - ``A_WIDTH``
     - 18
     - 18
     - 19
   * - ``B_WIDTH``
     - 16
     - 16
     - 16
   * - ``OUT_WIDTH``
     - 18
     - 18
     - 19
   * - ``SHIFT``
     - 14
     - 14
     - 14

The W16 twiddles take only five magnitudes (zero and the four below), so ``ttd_fft_twiddle16`` multiplies by constants and gives exactly the bits of ``ttd_cmul`` with the same twiddle. It takes the stage position a cycle ahead and registers the magnitudes of w_re and w_im and their signs. In the first cycle it forms both input parts times every magnitude by shifts, additions and subtractions, picks a_re |w_re|, a_im |w_im|, a_re |w_im| and a_im |w_re|, and registers them with their signs. In the second it adds them with their signs, then rounds, saturates and registers as ``ttd_cmul`` does. A product to be subtracted is inverted, and its 1 is added together with the rounding constant. The latency from ``a_re`` and ``a_im`` to ``p_re`` and ``p_im`` is two clock edges, as in ``ttd_cmul``.

.. list-table:: W16 magnitudes
   :header-rows: 1

   * - Magnitude
     - Shifts and additions
   * - 6270
     - 2\ :sup:`13` - 2\ :sup:`11` + 2\ :sup:`7` - 2
   * - 11585
     - 2\ :sup:`14` - 2\ :sup:`12` - 2\ :sup:`10` + 2\ :sup:`8` + 2\ :sup:`6` + 1
   * - 15137
     - 2\ :sup:`14` - 2\ :sup:`10` - 2\ :sup:`8` + 2\ :sup:`5` + 1
   * - 16384
     - 2\ :sup:`14`

.. list-table:: ``ttd_fft_twiddle16`` parameters
   :header-rows: 1

   * - Parameter
     - FFT
     - IFFT
   * - ``INVERSE``
     - 0
     - 1
   * - ``WIDTH`` (input and output)
     - 18
     - 21

Running the unit test
---------------------

``tests/unit/fft_vectors.py`` writes random frames and their expected outputs to ``build/unit/``, checks the model against floating point and runs ``tests/unit/fft64_tb.sv``, ``tests/unit/ifft64_tb.sv`` and ``tests/unit/fft_twiddle16_tb.sv`` in Verilator. The clock gate cell is simulated from the PDK's Verilog model unless you pass ``--cell-model``. You can run it from the repository root::

   python3 tests/unit/fft_vectors.py

The stimulus contains a few valid samples before the first frame, frames back to back, gaps of 2, 8 and 30 idle cycles and random gaps up to 40, idle cycles inside some frames, and full-scale frames. The FFT and IFFT testbenches check ``out_first`` on every output cycle and the index and value of every output of every complete frame, and prints the measured latency. The W16 testbench runs both multipliers of the design (FFT at 18 bits, IFFT at 21 bits) on every position with every pair of extreme input parts, then on random operands, and compares each product with ``cmul`` of the model.
