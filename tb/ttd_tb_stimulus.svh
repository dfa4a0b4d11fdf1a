// Generated traffic on the west ports

class stimulus;
  random_source random;
  elem_mode_t elem_mode;
  up_mode_t up_mode;
  int elem_amplitude;
  int invalid_percent;
  int tone_bin;
  int tone_amplitude;
  bit strobes_on;
  int strobe_phase;
  logic [31:0] packet_at[int];
  logic [31:0] impulse_at[int];
  bit strobe_skip[int];
  bit strobe_extra[int];

  function new(random_source source);
    random = source;
    elem_mode = ELEM_ZERO;
    up_mode = UP_INVALID;
    elem_amplitude = 16383;
    invalid_percent = 0;
    tone_bin = 9;
    tone_amplitude = 4000;
    strobes_on = 1'b0;
    strobe_phase = 0;
  endfunction

  // Inputs for slot s; all low while quiet
  function slot_inputs compose(int s, bit quiet);
    slot_inputs result;
    real angle;
    int magnitude;
    int element_i;
    int element_q;

    result = '0;
    if (quiet) return result;

    // Element samples
    for (int c = 0; c < CHANNELS; c++) begin
      result.elem_valid[c] = 1'b1;
      element_i = 0;
      element_q = 0;
      case (elem_mode)
        ELEM_RANDOM: begin
          element_i = random.range(-elem_amplitude, elem_amplitude);
          element_q = random.range(-elem_amplitude, elem_amplitude);
          if (random.range(0, 99) < invalid_percent) result.elem_valid[c] = 1'b0;
        end
        ELEM_TONE: begin
          angle = 2.0 * PI * ((tone_bin * s) % FFT_SIZE) / FFT_SIZE;
          element_i = $rtoi($floor(tone_amplitude * $cos(angle) + 0.5));
          element_q = $rtoi($floor(tone_amplitude * $sin(angle) + 0.5));
        end
        default: ;
      endcase
      result.elem_i[c] = 16'(element_i);
      result.elem_q[c] = 16'(element_q);
      if (impulse_at.exists(s * CHANNELS + c)) begin
        result.elem_i[c] = impulse_at[s * CHANNELS + c][31:16];
        result.elem_q[c] = impulse_at[s * CHANNELS + c][15:0];
        result.elem_valid[c] = 1'b1;
      end
    end

    // Cascade word
    case (up_mode)
      UP_RANDOM: begin
        result.data = pack_iq(random.range(-16383, 16383), random.range(-16383, 16383));
        result.valid = random.range(0, 9) != 0;
      end
      UP_VALID: begin
        result.data = pack_iq(random.range(-16383, 16383), random.range(-16383, 16383));
        result.valid = 1'b1;
      end
      UP_FULL: begin
        magnitude = random.range(28000, 32767);
        result.data[31:16] = 16'(random.range(0, 1) != 0 ? magnitude : -magnitude - 1);
        magnitude = random.range(28000, 32767);
        result.data[15:0] = 16'(random.range(0, 1) != 0 ? magnitude : -magnitude - 1);
        result.valid = random.range(0, 7) != 0;
      end
      default: begin
        result.data = random.next();
        result.valid = 1'b0;
      end
    endcase
    if (packet_at.exists(s)) begin
      result.data = packet_at[s];
      result.valid = 1'b1;
      result.pkt = 1'b1;
    end

    // Block strobe
    result.blk = strobes_on && s >= strobe_phase && ((s - strobe_phase) % BLOCK) == 0 && !strobe_skip.exists(s);
    if (strobe_extra.exists(s)) result.blk = 1'b1;
    return result;
  endfunction

  function int next_strobe(int slot);
    return slot + ((strobe_phase - slot) % BLOCK + BLOCK) % BLOCK;
  endfunction

  function void schedule_packet(int slot, logic [31:0] word);
    if (packet_at.exists(slot)) bench_report::error($sformatf("bench schedule: two packet words for slot %0d", slot));
    packet_at[slot] = word;
  endfunction

  function void schedule_coef(int slot, int hop, bit all, int channel, int page, int bin, int re, int im);
    schedule_packet(slot, header(TYPE_COEF, hop, all, channel, 0, page * FFT_SIZE + bin));
    schedule_packet(slot + 1, pack_iq(re, im));
  endfunction

  // Coefficient with a random phase and a magnitude of 0.5 to 1.0
  function void random_coef(output int re, output int im);
    real angle;
    real magnitude;
    angle = 2.0 * PI * random.range(0, 9999) / 10000.0;
    magnitude = 0.5 + 0.5 * random.range(0, 1000) / 1000.0;
    re = $rtoi($floor(16384.0 * magnitude * $cos(angle) + 0.5));
    im = $rtoi($floor(16384.0 * magnitude * $sin(angle) + 0.5));
  endfunction

  // Unit coefficient turned by step 64ths of a turn
  function void unit_coef(int step, output int re, output int im);
    real angle;
    angle = 2.0 * PI * (step % FFT_SIZE) / FFT_SIZE;
    re = $rtoi($floor(16384.0 * $cos(angle) + 0.5));
    im = $rtoi($floor(16384.0 * $sin(angle) + 0.5));
  endfunction

  // Write a whole page for all channels, unit or random, in bin order or in
  // the bit-reversed order of the FFT output; returns the next free slot
  function int load_page(int slot, int page, bit unit, bit reversed = 1'b0);
    int re;
    int im;
    int bin;
    for (int k = 0; k < FFT_SIZE; k++) begin
      re = 16384;
      im = 0;
      if (!unit) random_coef(re, im);
      bin = reversed ? bit_reverse(k) : k;
      schedule_coef(slot + 2 * k, 0, 1'b1, 0, page, bin, re, im);
    end
    return slot + 2 * FFT_SIZE;
  endfunction
endclass
