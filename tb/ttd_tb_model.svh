// Bench model of the tile and output check

class tile_model;

  // Input history, one entry per slot
  int elem_i[CHANNELS][RING];
  int elem_q[CHANNELS][RING];
  logic [31:0] data[RING];
  bit valid[RING];
  bit pkt[RING];
  bit blk[RING];
  logic [31:0] forward[RING];
  int last_recorded;

  // Expected beam, one candidate per coefficient value that the frame may have read
  real beam_re[CANDIDATES][RING];
  real beam_im[CANDIDATES][RING];
  int beam_count[RING];
  int unsigned candidate_mask[RING];

  reset_epoch epochs[$];
  beam_reference reference;
  coef_entry coef_log[ADDRESSES][$];
  bit parser_coef_pending;
  logic [31:0] parser_header;
  bit parser_header_acted;
  slot_outputs out;

  // Statistics
  real largest_error;
  int beam_checks;
  int blocks_known;
  int blocks_unknown;
  int clip_high;
  int clip_low;
  int packets_seen;
  int changes_dropped;
  int changes_clamped;
  int collision_frames;
  int collision_old;
  int collision_new;
  int collision_between;
  int collision_either;
  int unsigned collision_mask;
  int collision_start;

  // Impulse response peak
  bit impulse_watch;
  int impulse_slot;
  int impulse_peak_edge;
  int impulse_peak;

  function new();
    reference = new();
    last_recorded = -1;
    parser_coef_pending = 1'b0;
    parser_header = '0;
    parser_header_acted = 1'b0;
    largest_error = 0.0;
    beam_checks = 0;
    blocks_known = 0;
    blocks_unknown = 0;
    clip_high = 0;
    clip_low = 0;
    packets_seen = 0;
    changes_dropped = 0;
    changes_clamped = 0;
    collision_frames = 0;
    collision_old = 0;
    collision_new = 0;
    collision_between = 0;
    collision_either = 0;
    collision_mask = 0;
    collision_start = -1;
    impulse_watch = 1'b0;
    impulse_slot = 0;
    impulse_peak_edge = -1;
    impulse_peak = 0;
    for (int i = 0; i < RING; i++) begin
      beam_count[i] = 0;
      candidate_mask[i] = 0;
      blk[i] = 1'b0;
    end
  endfunction

  function void schedule_error(string message);
    bench_report::error({"bench schedule: ", message});
  endfunction

  function reset_epoch current();
    return epochs[epochs.size() - 1];
  endfunction

  function reset_epoch epoch_at(int edge_number);
    for (int e = epochs.size() - 1; e > 0; e--) begin
      if (epochs[e].fall <= edge_number) return epochs[e];
    end
    return epochs[0];
  endfunction

  // --------------------------------------------------------------------
  // Resets

  function reset_epoch assert_reset(int fall, bit sample, bit processing);
    reset_epoch e;
    e = new(fall, sample, processing);
    forget_inflight_coefs(fall);
    if (sample) parser_coef_pending = 1'b0;
    epochs.push_back(e);
    return e;
  endfunction

  function void release_reset(reset_epoch e, int rise);
    e.rise = rise;
    if (last_recorded >= rise && blk[rise & MASK]) note_strobe(e, rise);
  endfunction

  // A write that was still crossing when a reset hit may or may not have landed
  function void forget_inflight_coefs(int fall);
    for (int a = 0; a < ADDRESSES; a++) begin
      foreach (coef_log[a][i]) begin
        if (coef_log[a][i].slot >= fall - 10 && coef_log[a][i].slot <= fall) coef_log[a][i].known = 1'b0;
      end
    end
  endfunction

  // Block 0 is the first strobe after the release, unless the strobe comes so
  // soon that the synchronizers may still hold the reset, in which case the
  // output decides between it and the next one.
  function void note_strobe(reset_epoch e, int s);
    if (e.first_strobe >= 0 || e.rise < 0 || s < e.rise) return;
    e.first_strobe = s;
    if (s >= e.rise + 8) begin
      e.origin = s;
      e.resolved = 1'b1;
    end
  endfunction

  // --------------------------------------------------------------------
  // Packets and configuration

  // 0 ignored, 1 accepted, 2 open
  function int accepting(reset_epoch e, int s);
    if (e.rise < 0) return 0;
    if (e.resolved && s >= e.origin) return 1;
    if (!e.resolved && e.first_strobe >= 0 && s >= e.first_strobe) return 2;
    return e.sample_reset ? 0 : 2;
  endfunction

  // An entry is freed when its frame enters calibration, about 25 slots after
  // the next block starts; the bench refuses schedules that depend on the exact slot.
  function void queue_insert(reset_epoch e, bit page_field, int channel, int block, int value, int s);
    pending_entry entries[$];
    pending_entry entry;
    int certain;
    int unsure;
    int free_at;

    entries = page_field ? e.page_queue : e.delay_queue;
    certain = 0;
    unsure = 0;
    foreach (entries[i]) begin
      if (entries[i].channel != channel) continue;
      free_at = e.block_start(entries[i].block + 1);
      if (s < free_at + 10) begin
        if (entries[i].block == block) begin
          entries[i].value = value;
          if (page_field) e.page_queue = entries;
          else e.delay_queue = entries;
          return;
        end
        certain++;
      end else if (s <= free_at + 64) begin
        if (entries[i].block == block) schedule_error("change for a block whose entry may be freed");
        unsure++;
      end
    end
    if (certain + unsure < 2) begin
      entry.channel = channel;
      entry.block = block;
      entry.value = value;
      entries.push_back(entry);
    end else if (certain >= 2) begin
      changes_dropped++;
    end else begin
      schedule_error("pending queue occupancy depends on timing");
    end
    if (page_field) e.page_queue = entries;
    else e.delay_queue = entries;
  endfunction

  function void config_change(reset_epoch e, int s, logic [31:0] word);
    int status;
    int block;
    int value;
    bit page_field;
    bit clamped;

    status = accepting(e, s);
    if (status == 0) return;
    if (status == 2) begin
      schedule_error($sformatf("configuration packet at slot %0d before block 0 is known", s));
      return;
    end
    if (word[20:16] == 5'd0) return;
    page_field = word[31:28] == 4'(TYPE_PAGE);
    value = page_field ? int'(word[1:0]) : int'(word[12:0]);

    // Clamp delays above 16 samples
    clamped = !page_field && value > MAX_DELAY;
    if (clamped) value = MAX_DELAY;

    block = (s - e.origin) / BLOCK + int'(word[20:16]);
    for (int c = 0; c < CHANNELS; c++) begin
      if (!word[23] && int'(word[22:21]) != c) continue;
      if (clamped) changes_clamped++;
      queue_insert(e, page_field, c, block, value, s);
    end
  endfunction

  function void coef_write(int s, logic [31:0] head, logic [31:0] word);
    coef_entry entry;
    entry.slot = s;
    entry.re = signed16(word[31:16]);
    entry.im = signed16(word[15:0]);
    entry.known = 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      if (head[23] || int'(head[22:21]) == c) coef_log[c * 256 + int'(head[7:0])].push_back(entry);
    end
  endfunction

  // Record the inputs of slot s and follow the parser
  function void record(int s, slot_inputs in, bit follow);
    reset_epoch e;
    logic [31:0] word;
    int status;

    for (int c = 0; c < CHANNELS; c++) begin
      elem_i[c][s & MASK] = in.elem_valid[c] ? signed16(in.elem_i[c]) : 0;
      elem_q[c][s & MASK] = in.elem_valid[c] ? signed16(in.elem_q[c]) : 0;
    end
    data[s & MASK] = in.data;
    valid[s & MASK] = in.valid;
    pkt[s & MASK] = in.pkt;
    blk[s & MASK] = in.blk;
    forward[s & MASK] = '0;
    beam_count[s & MASK] = 0;
    last_recorded = s;
    if (!follow || epochs.size() == 0) return;

    e = current();
    word = in.data;
    if (e.sample_reset && (e.rise < 0 || s < e.rise)) begin
      parser_coef_pending = 1'b0;
      return;
    end
    if (in.blk) note_strobe(e, s);
    if (!in.pkt) begin
      parser_coef_pending = 1'b0;
      return;
    end
    if (e.sample_reset && s <= e.rise + 3) schedule_error("packet word while the sample side leaves reset");
    packets_seen++;

    // Coefficient data word
    if (parser_coef_pending) begin
      forward[s & MASK] = word;
      parser_coef_pending = 1'b0;
      if (parser_header_acted) coef_write(s, parser_header, word);
      return;
    end

    // Header
    forward[s & MASK] = forwarded_header(word);
    if (word[27:24] != 4'd0) begin
      parser_coef_pending = word[31:28] == 4'(TYPE_COEF);
      parser_header_acted = 1'b0;
      return;
    end
    case (int'(word[31:28]))
      TYPE_DELAY, TYPE_PAGE: config_change(e, s, word);
      TYPE_COEF: begin
        parser_coef_pending = 1'b1;
        parser_header = word;
        status = accepting(e, s);
        if (status == 2) schedule_error($sformatf("coefficient write at slot %0d before block 0 is known", s));
        parser_header_acted = status == 1;
      end
      default: ;
    endcase
  endfunction

  // --------------------------------------------------------------------
  // Reference beam

  // Value of an address for the frame calibrated after slot t: 0 unknown, 1
  // settled, 2 written while the frame may read it (the later values in order)
  function int coef_lookup(int address, int t, output int old_re, output int old_im, ref int later_re[$],
                           ref int later_im[$], ref int later_slot[$]);
    int settled;

    settled = -1;
    old_re = 0;
    old_im = 0;
    later_re.delete();
    later_im.delete();
    later_slot.delete();
    for (int i = coef_log[address].size() - 1; i >= 0; i--) begin
      if (coef_log[address][i].slot > t + 90) continue;
      if (coef_log[address][i].slot >= t) begin
        if (!coef_log[address][i].known) return 0;
        later_re.push_front(coef_log[address][i].re);
        later_im.push_front(coef_log[address][i].im);
        later_slot.push_front(coef_log[address][i].slot);
        continue;
      end
      settled = i;
      break;
    end
    if (settled < 0 || !coef_log[address][settled].known) return 0;
    old_re = coef_log[address][settled].re;
    old_im = coef_log[address][settled].im;
    if (later_re.size() == 0) return 1;
    if (later_re.size() >= CANDIDATES) return 0;
    return 2;
  endfunction

  function bit same_slots(int first[$], int second[$]);
    if (first.size() != second.size()) return 1'b0;
    foreach (first[i]) if (first[i] != second[i]) return 1'b0;
    return 1'b1;
  endfunction

  function void apply_pending(reset_epoch e, int block);
    for (int i = e.delay_queue.size() - 1; i >= 0; i--) begin
      if (e.delay_queue[i].block == block) begin
        e.delay_active[e.delay_queue[i].channel] = e.delay_queue[i].value;
        e.delay_queue.delete(i);
      end
    end
    for (int i = e.page_queue.size() - 1; i >= 0; i--) begin
      if (e.page_queue[i].block == block) begin
        e.page_active[e.page_queue[i].channel] = e.page_queue[i].value;
        e.page_queue.delete(i);
      end
    end
  endfunction

  // Frame b is calibrated while frame b + 1 is read, from about 20 slots into
  // block b + 1 for 43 slots. A coefficient written from that block's start for
  // 90 slots may be seen or not, so each value written then gives one more
  // candidate beam. Writes to more than one bin in that window leave the beam
  // unknown.
  function void compute_block(reset_epoch e, int block);
    int start;
    int t;
    int slot;
    int status;
    int unsure_bin;
    int unsure_slots[$];
    bit unsure_channel[CHANNELS];
    int unsure_re[CHANNELS][$];
    int unsure_im[CHANNELS][$];
    int later_re[$];
    int later_im[$];
    int later_slot[$];
    int old_re;
    int old_im;
    int count;
    bit unknown;

    start = e.block_start(block);
    t = e.block_start(block + 1);
    apply_pending(e, block);

    // Frame: 16 samples of the previous block, then the block, none before block 0
    for (int c = 0; c < CHANNELS; c++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < FFT_SIZE; i++) begin
        slot = start - OVERLAP + i;
        if (block == 0 && i < OVERLAP) begin
          reference.frame_re[c][i] = 0.0;
          reference.frame_im[c][i] = 0.0;
        end else begin
          reference.frame_re[c][i] = elem_i[c][slot & MASK];
          reference.frame_im[c][i] = elem_q[c][slot & MASK];
        end
      end
    end

    // Coefficients of the active pages and delays
    unknown = 1'b0;
    unsure_bin = -1;
    for (int c = 0; c < CHANNELS; c++) begin
      unsure_channel[c] = 1'b0;
      reference.delay[c] = e.delay_active[c];
      /*verilator unroll_disable*/
      for (int k = 0; k < FFT_SIZE; k++) begin
        status = coef_lookup(c * 256 + e.page_active[c] * FFT_SIZE + k, t, old_re, old_im, later_re, later_im,
                             later_slot);
        reference.coef_re[c][k] = old_re / 16384.0;
        reference.coef_im[c][k] = old_im / 16384.0;
        if (status == 0) unknown = 1'b1;
        if (status == 2) begin
          if (unsure_bin >= 0 && (unsure_bin != k || !same_slots(unsure_slots, later_slot))) unknown = 1'b1;
          unsure_bin = k;
          unsure_slots = later_slot;
          unsure_channel[c] = 1'b1;
          unsure_re[c] = later_re;
          unsure_im[c] = later_im;
        end
      end
    end

    if (unknown) begin
      blocks_unknown++;
      for (int n = 0; n < BLOCK; n++) beam_count[(start + n) & MASK] = 0;
      candidate_mask[start & MASK] = 0;
      return;
    end

    // Beam with the settled values, then with each later value in turn
    blocks_known++;
    count = unsure_bin < 0 ? 1 : unsure_slots.size() + 1;
    for (int candidate = 0; candidate < count; candidate++) begin
      if (candidate > 0) begin
        for (int c = 0; c < CHANNELS; c++) begin
          if (!unsure_channel[c]) continue;
          reference.coef_re[c][unsure_bin] = unsure_re[c][candidate - 1] / 16384.0;
          reference.coef_im[c][unsure_bin] = unsure_im[c][candidate - 1] / 16384.0;
        end
      end
      reference.compute();
      for (int n = 0; n < BLOCK; n++) begin
        beam_re[candidate][(start + n) & MASK] = reference.beam_re[n];
        beam_im[candidate][(start + n) & MASK] = reference.beam_im[n];
        beam_count[(start + n) & MASK] = count;
      end
    end
    candidate_mask[start & MASK] = count == 32 ? 32'hffff_ffff : (32'd1 << count) - 1;
  endfunction

  function void ensure_block(reset_epoch e, int block);
    while (e.blocks_done <= block) begin
      compute_block(e, e.blocks_done);
      e.blocks_done++;
    end
  endfunction

  // --------------------------------------------------------------------
  // Output check

  function bit in_tolerance(int got, real expected, output real error);
    real low;
    real high;
    low = expected - TOLERANCE;
    high = expected + TOLERANCE;
    if (low > 32767.0) low = 32767.0;
    if (low < -32768.0) low = -32768.0;
    if (high > 32767.0) high = 32767.0;
    if (high < -32768.0) high = -32768.0;
    error = got - expected;
    if (expected > 32767.0) error = got - 32767.0;
    if (expected < -32768.0) error = got + 32768.0;
    return got >= low && got <= high;
  endfunction

  function real magnitude(real value);
    return value < 0.0 ? -value : value;
  endfunction

  // Compare the output with the expectation for slot s; commit updates the
  // candidate bookkeeping and statistics.
  function bit expect_slot(int s, reset_epoch e, bit beam_off, bit commit, output string why);
    logic [31:0] word;
    bit up_valid;
    bit beam_on;
    bit expect_blk;
    bit blk_free;
    int start;
    int unsigned mask;
    int unsigned passed;
    int up_i;
    int up_q;
    real error_i;
    real error_q;
    real base_i;
    real base_q;
    real worst;
    real worst_best;

    why = "";
    word = data[s & MASK];
    up_valid = valid[s & MASK];
    beam_on = !beam_off && e.resolved && s >= e.origin;

    // Block strobe
    blk_free = 1'b0;
    if (e.resolved && s >= e.origin) expect_blk = ((s - e.origin) % BLOCK) == 0;
    else begin
      expect_blk = 1'b0;
      blk_free = !e.sample_reset && blk[s & MASK];
    end
    if (!blk_free && out.blk !== expect_blk) begin
      why = $sformatf("casc_out_blk %b, expected %b", out.blk, expect_blk);
      return 1'b0;
    end

    // Forwarded packet word
    if (pkt[s & MASK]) begin
      if (out.pkt !== 1'b1 || out.valid !== 1'b1 || out.data !== forward[s & MASK]) begin
        why = $sformatf("packet word %h: got data %h valid %b pkt %b, expected %h", word, out.data, out.valid,
                        out.pkt, forward[s & MASK]);
        return 1'b0;
      end
      return 1'b1;
    end
    if (out.pkt !== 1'b0) begin
      why = "casc_out_pkt high for a sum word";
      return 1'b0;
    end

    // Beam off: the delayed upstream word or nothing
    if (!beam_on) begin
      if (out.valid !== up_valid || out.data !== (up_valid ? word : 32'd0)) begin
        why = $sformatf("beam off: got %h valid %b, expected %h valid %b", out.data, out.valid,
                        up_valid ? word : 32'd0, up_valid);
        return 1'b0;
      end
      return 1'b1;
    end

    // Beam on
    if (out.valid !== 1'b1) begin
      why = "casc_out_valid low with the beam on";
      return 1'b0;
    end
    ensure_block(e, (s - e.origin) / BLOCK);
    if (beam_count[s & MASK] == 0) return 1'b1;
    if ($isunknown(out.data)) begin
      why = $sformatf("beam: unknown output %h", out.data);
      return 1'b0;
    end
    start = e.block_start((s - e.origin) / BLOCK);
    mask = candidate_mask[start & MASK];
    up_i = up_valid ? signed16(word[31:16]) : 0;
    up_q = up_valid ? signed16(word[15:0]) : 0;
    passed = 0;
    worst_best = 1.0e9;
    for (int c = 0; c < beam_count[s & MASK]; c++) begin
      if (!mask[c]) continue;
      base_i = up_i + beam_re[c][s & MASK];
      base_q = up_q + beam_im[c][s & MASK];
      if (in_tolerance(signed16(out.data[31:16]), base_i, error_i) &&
          in_tolerance(signed16(out.data[15:0]), base_q, error_q)) passed |= 1 << c;
      worst = magnitude(error_i) > magnitude(error_q) ? magnitude(error_i) : magnitude(error_q);
      if (worst < worst_best) worst_best = worst;
      if (commit && c == 0 && passed[0] && beam_count[s & MASK] == 1) begin
        if (base_i - TOLERANCE > 32767.0 || base_q - TOLERANCE > 32767.0) clip_high++;
        if (base_i + TOLERANCE < -32768.0 || base_q + TOLERANCE < -32768.0) clip_low++;
      end
    end
    if (passed == 0) begin
      why = $sformatf("beam: got I %0d Q %0d, expected I %0.1f Q %0.1f, error %0.1f LSB",
                      signed16(out.data[31:16]), signed16(out.data[15:0]),
                      up_i + beam_re[0][s & MASK], up_q + beam_im[0][s & MASK], worst_best);
      if (!up_valid) why = {why, ", upstream invalid"};
      return 1'b0;
    end
    if (commit) begin
      beam_checks++;
      if (worst_best > largest_error) largest_error = worst_best;
      candidate_mask[start & MASK] = mask & passed;
      if (beam_count[s & MASK] > 1 && s == start + BLOCK - 1) begin
        collision_start = start;
        note_collision(mask & passed, beam_count[s & MASK]);
      end
    end
    return 1'b1;
  endfunction

  // Which value a frame that met a write has used
  function void note_collision(int unsigned mask, int count);
    collision_frames++;
    collision_mask = mask;
    if ($countones(mask) > 1) collision_either++;
    else if (mask == 1) collision_old++;
    else if (mask == 32'd1 << (count - 1)) collision_new++;
    else collision_between++;
  endfunction

  function bit outputs_low();
    return out.data === 32'd0 && out.valid === 1'b0 && out.pkt === 1'b0 && out.blk === 1'b0;
  endfunction

  // Decide block 0 when its strobe came close to the release
  function void resolve_origin(reset_epoch e, int s);
    string why;
    bit beam_seen;
    if (e.resolved || e.first_strobe < 0 || s < e.first_strobe) return;
    if (s == e.first_strobe) begin
      if (e.sample_reset) beam_seen = out.blk === 1'b1;
      else beam_seen = !expect_slot(s, e, 1'b1, 1'b0, why);
      e.origin = beam_seen ? s : s + BLOCK;
    end else begin
      e.origin = e.first_strobe + BLOCK;
    end
    e.resolved = 1'b1;
    bench_report::note($sformatf("block 0 starts %0d slots after the release", e.origin - e.rise));
  endfunction

  // Check the output at edge n, which carries slot n - L
  function void check(int n, int check_from, slot_outputs outputs);
    int s;
    reset_epoch e;
    reset_epoch previous;
    string why;
    string other;

    out = outputs;
    s = n - LATENCY;
    if (s < check_from || epochs.size() == 0) return;
    e = epoch_at(n);

    if (e.sample_reset) begin
      // Cleared delay line and slots that the port did not accept
      if (e.rise < 0 || s < e.rise) begin
        if (!outputs_low()) bench_report::error($sformatf("slot %0d: outputs not low in or after a sample reset: %h %b%b%b",
                                                          s, out.data, out.valid, out.pkt, out.blk));
        return;
      end
      if (e.first_accepted < 0) begin
        if (s <= e.rise + 3 && outputs_low()) return;
        e.first_accepted = s;
        if (s <= e.rise + 3)
          bench_report::note($sformatf("first slot accepted %0d edges after the sample reset release", s - e.rise));
      end
      resolve_origin(e, s);
      if (!expect_slot(s, e, 1'b0, 1'b1, why)) bench_report::error($sformatf("slot %0d: %s", s, why));
      return;
    end

    // Processing reset alone: the cascade keeps running with the beam off
    if (s < e.fall) begin
      previous = epoch_at(s);
      if (n < e.fall + 4) begin
        if (!expect_slot(s, previous, 1'b0, 1'b0, why) && !expect_slot(s, e, 1'b1, 1'b0, other))
          bench_report::error($sformatf("slot %0d at a processing reset: %s", s, why));
      end else if (!expect_slot(s, e, 1'b1, 1'b1, why)) begin
        bench_report::error($sformatf("slot %0d after a processing reset: %s", s, why));
      end
      return;
    end
    resolve_origin(e, s);
    if (!expect_slot(s, e, 1'b0, 1'b1, why)) bench_report::error($sformatf("slot %0d: %s", s, why));
  endfunction

  function void watch_impulse(int n, slot_outputs outputs);
    int size;
    if (!impulse_watch || n <= impulse_slot || n > impulse_slot + 250) return;
    if (outputs.valid !== 1'b1 || outputs.pkt !== 1'b0) return;
    size = $rtoi(magnitude(signed16(outputs.data[31:16])) + magnitude(signed16(outputs.data[15:0])));
    if (size > impulse_peak) begin
      impulse_peak = size;
      impulse_peak_edge = n;
    end
  endfunction
endclass
