// Configuration bursts and reset releases
`timescale 1ns/1ps

`ifndef RESET_BENCH_WITHOUT_MONITOR
`include "tests/bench/ttd_clear_monitor.sv"
`endif

module ttd_reset_config_tb;
  import ttd_tb_pkg::*;

  localparam real RESET_MIN_NS = 135.0;
  localparam real RESET_MAX_NS = 155.0;
  localparam int TRIAL_BLOCKS = 7;
  localparam int FIRST_TRIAL_BLOCK = 8;
  localparam int MAX_OFFSET = 16;

  // Timing windows in sclk edges after a fall or a release
  // The defaults are those of the verification chapter, section Timing windows: the beam is
  // off by edge 5 after a prst_n fall, the first word is taken by edge 4 after srst_n rises,
  // and a block start from edge 8 on is block 0. Plusargs narrow them to show each check fail.
  int drop_edge_limit = 5;
  int take_edge_limit = 4;
  int strobe_taken_from = 8;

  localparam int KIND_P = 0;
  localparam int KIND_S = 1;
  localparam int KIND_BOTH = 2;

  // Clocks, resets and test pins
  logic pclk_w = 1'b0;
  logic pclk_n = 1'b0;
  logic sclk = 1'b0;
  logic tck = 1'b0;
  logic mode_sel = 1'b0;
  logic prst_n = 1'b1;
  logic srst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  // Tile
  slot_inputs in = '0;
  wire [31:0] casc_out_data;
  wire casc_out_valid;
  wire casc_out_pkt;
  wire casc_out_blk;

  ttd_tile dut (
    .elem0_i(in.elem_i[0]),
    .elem1_i(in.elem_i[1]),
    .elem2_i(in.elem_i[2]),
    .elem3_i(in.elem_i[3]),
    .elem0_q(in.elem_q[0]),
    .elem1_q(in.elem_q[1]),
    .elem2_q(in.elem_q[2]),
    .elem3_q(in.elem_q[3]),
    .elem0_valid(in.elem_valid[0]),
    .elem1_valid(in.elem_valid[1]),
    .elem2_valid(in.elem_valid[2]),
    .elem3_valid(in.elem_valid[3]),
    .casc_in_data(in.data),
    .casc_in_valid(in.valid),
    .casc_in_pkt(in.pkt),
    .casc_in_blk(in.blk),
    .casc_out_data(casc_out_data),
    .casc_out_valid(casc_out_valid),
    .casc_out_pkt(casc_out_pkt),
    .casc_out_blk(casc_out_blk),
    .pclk_w(pclk_w),
    .pclk_n(pclk_n),
    .sclk(sclk),
    .tck(tck),
    .mode_sel(mode_sel),
    .prst_n(prst_n),
    .srst_n(srst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string case_name = "burst";
  int seed = 1;
  real pclk_period = 7.5;
  real sclk_period = 11.25;
  real sclk_half = 5.625;
  real sclk_next_half = 5.625;
  real last_sclk_edge = 0.0;
  real pause_w = 0.0;
  real pause_n = 0.0;
  real pause_s = 0.0;
  real watchdog_ns = 20000.0;
  int edge_count = 0;
  int base = 1000000;
  bit replaying = 1'b0;
  random_source random;
  vector_case stimulus = null;
  vector_case restart = null;

  // Mode switch of the burst_switch case
  int switch_line = -1;

  // --------------------------------------------------------------------
  // Configuration requests at the channel ports

  typedef struct {
    int kind;
    int block;
    int value;
    int line;
  } request_t;

  request_t expected_requests[CHANNELS][$];
  int header_lines[$];
  int requests_expected = 0;
  int requests_seen = 0;

  // List every delay and page change that the stimulus holds for this tile, in packet order
  function automatic void list_requests(int start);
    bit data_next;
    logic [31:0] word;
    request_t request;
    int kind;
    data_next = 1'b0;
    foreach (stimulus.stim[line]) begin
      if (!stimulus.stim[line][165]) begin
        data_next = 1'b0;
        continue;
      end
      if (data_next) begin
        data_next = 1'b0;
        continue;
      end
      word = stimulus.stim[line][163:132];
      kind = int'(word[31:28]);
      if (kind == TYPE_COEF) data_next = 1'b1;
      if ((kind != TYPE_DELAY && kind != TYPE_PAGE) || (word[27:24] != 4'd0 && !word[15]) || word[20:16] == 5'd0 ||
          line < start)
        continue;
      request.kind = kind;
      request.block = ((line - start) / BLOCK + int'(word[20:16])) % 256;
      request.value = kind == TYPE_DELAY ? (int'(word[12:0]) > MAX_DELAY ? MAX_DELAY : int'(word[12:0])) :
                                           int'(word[1:0]);
      request.line = line;
      header_lines.push_back(line);
      for (int c = 0; c < CHANNELS; c++) begin
        if (word[23] || int'(word[22:21]) == c) begin
          expected_requests[c].push_back(request);
          requests_expected++;
        end
      end
    end
  endfunction

  function automatic void take_request(int channel, int kind, logic [7:0] block, int value);
    request_t want;
    requests_seen++;
    if (expected_requests[channel].size() == 0) begin
      bench_report::error($sformatf("channel %0d: %s change to %0d for block %0d that no packet asked for", channel,
                                    kind == TYPE_DELAY ? "delay" : "page", value, block));
      return;
    end
    want = expected_requests[channel].pop_front();
    if (want.kind != kind || want.block != int'(block) || want.value != value)
      bench_report::error($sformatf("channel %0d: %s change to %0d for block %0d, expected the %s change to %0d for block %0d of line %0d",
                                    channel, kind == TYPE_DELAY ? "delay" : "page", value, block,
                                    want.kind == TYPE_DELAY ? "delay" : "page", want.value, want.block, want.line));
  endfunction

  // Sample the channels' configuration ports on their processing clock
  always @(posedge dut.u_channel0.pclk) begin
    if (dut.u_channel0.cfg_delay_we === 1'b1) take_request(0, TYPE_DELAY, dut.u_channel0.cfg_block, int'(dut.u_channel0.cfg_delay));
    if (dut.u_channel0.cfg_page_we === 1'b1) take_request(0, TYPE_PAGE, dut.u_channel0.cfg_block, int'(dut.u_channel0.cfg_page));
  end

  always @(posedge dut.u_channel1.pclk) begin
    if (dut.u_channel1.cfg_delay_we === 1'b1) take_request(1, TYPE_DELAY, dut.u_channel1.cfg_block, int'(dut.u_channel1.cfg_delay));
    if (dut.u_channel1.cfg_page_we === 1'b1) take_request(1, TYPE_PAGE, dut.u_channel1.cfg_block, int'(dut.u_channel1.cfg_page));
  end

  always @(posedge dut.u_channel2.pclk) begin
    if (dut.u_channel2.cfg_delay_we === 1'b1) take_request(2, TYPE_DELAY, dut.u_channel2.cfg_block, int'(dut.u_channel2.cfg_delay));
    if (dut.u_channel2.cfg_page_we === 1'b1) take_request(2, TYPE_PAGE, dut.u_channel2.cfg_block, int'(dut.u_channel2.cfg_page));
  end

  always @(posedge dut.u_channel3.pclk) begin
    if (dut.u_channel3.cfg_delay_we === 1'b1) take_request(3, TYPE_DELAY, dut.u_channel3.cfg_block, int'(dut.u_channel3.cfg_delay));
    if (dut.u_channel3.cfg_page_we === 1'b1) take_request(3, TYPE_PAGE, dut.u_channel3.cfg_block, int'(dut.u_channel3.cfg_page));
  end

  // Check that every change reached its channel
  function automatic void close_requests();
    for (int c = 0; c < CHANNELS; c++) begin
      foreach (expected_requests[c][j])
        bench_report::error($sformatf("channel %0d: the %s change to %0d for block %0d of line %0d never arrived", c,
                                      expected_requests[c][j].kind == TYPE_DELAY ? "delay" : "page",
                                      expected_requests[c][j].value, expected_requests[c][j].block,
                                      expected_requests[c][j].line));
    end
    bench_report::note($sformatf("%0d of %0d delay and page changes reached their channels", requests_seen,
                                 requests_expected));
  endfunction

  // --------------------------------------------------------------------
  // Reset release trials

  // Epoch: the beam is on from line origin, whose block uses the restart beam when fresh is
  // set, and casc_out_blk marks every block start from line strobe_origin
  int origin = 0;
  bit fresh = 1'b0;
  int strobe_origin = 0;
  int period_lines = 0;

  // Trial in progress
  bit trial_on = 1'b0;
  int trial_kind = KIND_P;
  int fall_edge = 0;
  int release_edge = 0;
  bit released = 1'b0;
  int candidate = 0;
  bit dropped = 1'b0;
  int first_taken = -1;
  int first_valid = -1;
  logic [31:0] override[int];
  bit short_pulse = 1'b0;
  int clear_edge = -1;
  int last_beam = 0;

  // Note the edge of each processing clear, from which a short pulse counts its beam drop
`ifndef RESET_BENCH_WITHOUT_MONITOR
  always @(negedge dut.u_clocking.process_clear_n) begin
    if (test_mode === 1'b0) clear_edge = edge_count;
  end
`endif

  // Figures: strobes taken and missed by offset, beam drop and first word taken
  int taken_by_offset[3][MAX_OFFSET + 1];
  int missed_by_offset[3][MAX_OFFSET + 1];
  int counter_missed_by_offset[3][MAX_OFFSET + 1];
  int drop_low = 1000;
  int drop_high = -1;
  int take_low = 1000;
  int take_high = -1;
  int valid_low = 100000;
  int valid_high = -1;
  int trials_done = 0;
  int trial_offset = 0;

  function automatic string kind_name(int kind);
    return kind == KIND_P ? "prst_n" : (kind == KIND_S ? "srst_n" : "both resets");
  endfunction

  // Line of the stimulus that a replay line takes: the first two periods, then the second again
  function automatic int source_line(int line);
    if (line < 2 * period_lines) return line;
    return period_lines + (line - period_lines) % period_lines;
  endfunction

  function automatic slot_inputs release_inputs(int line);
    slot_inputs result;
    result = stimulus.compose(line < 0 ? line : source_line(line));
    if (override.exists(line)) begin
      result.data = override[line];
      result.valid = 1'b1;
    end
    return result;
  endfunction

  function automatic void compare(int line, slot_outputs out, logic [35:0] want, logic [35:0] mask, string what);
    logic [35:0] got;
    got = {1'b0, 1'b0, out.pkt, out.valid, out.data};
    mask[34] = 1'b0;
    if (((got ^ want) & mask) != 36'd0 || $isunknown(got & mask))
      bench_report::error($sformatf("line %0d (edge %0d): got %h, expected %h (defined bits %h), %s", line,
                                    edge_count, got, want, mask, what));
  endfunction

  // Check a line of the current epoch
  function automatic void check_epoch(int line, slot_outputs out);
    int source;
    if (line < origin) begin
      compare(line, out, '0, '1, "beam off");
    end else if (fresh && line < origin + BLOCK) begin
      compare(line, out, restart.expected[line % period_lines], restart.known[line % period_lines],
              "block 0 after a reset");
    end else begin
      source = source_line(line);
      compare(line, out, stimulus.expected[source], stimulus.known[source], "beam");
    end
  endfunction

  function automatic void check_strobe(int line, slot_outputs out);
    bit want;
    want = line >= strobe_origin && (line - strobe_origin) % BLOCK == 0;
    if (out.blk !== want)
      bench_report::error($sformatf("line %0d (edge %0d): casc_out_blk %b, expected %b", line, edge_count, out.blk,
                                    want));
  endfunction

  // Check a line between a reset's fall and the new block 0
  function automatic void check_trial(int line, slot_outputs out);
    int after_fall;
    int after_clear;
    after_fall = edge_count - fall_edge;

    // The beam drops within a few edges of a prst_n fall, and srst_n clears the east registers at once
    // After a short pulse prst_n is high again before the clear, so the beam can come back with its
    // own words until the held request turns it off. The window then counts from the clear.
    if (trial_kind == KIND_P && !dropped && short_pulse) begin
      after_clear = clear_edge < 0 ? 0 : edge_count - clear_edge;
      if (out.valid === 1'b1) begin
        check_epoch(line, out);
        last_beam = after_clear;
        if (after_clear >= drop_edge_limit)
          bench_report::error($sformatf("beam still on at edge %0d after the processing clear of a prst_n pulse",
                                        after_clear));
        check_strobe(line, out);
        return;
      end
      if (clear_edge < 0 || after_clear < drop_edge_limit) begin
        compare(line, out, '0, '1, "beam off around the processing clear");
        check_strobe(line, out);
        return;
      end
      dropped = 1'b1;
      if (last_beam + 1 < drop_low) drop_low = last_beam + 1;
      if (last_beam + 1 > drop_high) drop_high = last_beam + 1;
    end
    if (trial_kind == KIND_P && !dropped) begin
      if (out.valid === 1'b1) begin
        check_epoch(line, out);
        if (after_fall >= drop_edge_limit)
          bench_report::error($sformatf("beam still on at edge %0d after the prst_n fall", after_fall));
        check_strobe(line, out);
        return;
      end
      dropped = 1'b1;
      if (after_fall < drop_low) drop_low = after_fall;
      if (after_fall > drop_high) drop_high = after_fall;
    end
    if (trial_kind != KIND_P && !released) begin
      if (out !== '0)
        bench_report::error($sformatf("edge %0d after the srst_n fall: outputs %h while srst_n is low", after_fall, out));
      return;
    end

    // A word that the bench sent after the release appears once it is taken, and only then
    if (override.exists(line)) begin
      if (out.valid === 1'b1 && first_taken < 0) begin
        first_taken = line;
        if (base + line - release_edge < take_low) take_low = base + line - release_edge;
        if (base + line - release_edge > take_high) take_high = base + line - release_edge;
        if (base + line - release_edge > take_edge_limit)
          bench_report::error($sformatf("first word taken at edge %0d after the release", base + line - release_edge));
      end
      if (out.valid === 1'b1 && first_valid < 0) begin
        first_valid = edge_count - release_edge;
        if (first_valid < valid_low) valid_low = first_valid;
        if (first_valid > valid_high) valid_high = first_valid;
      end
      if (first_taken >= 0)
        compare(line, out, {4'b0001, override[line]}, '1, "upstream word after the release");
      else
        compare(line, out, '0, '1, "upstream word before it is taken");
    end else if (line == candidate) begin
      decide(line, out);
      return;
    end else begin
      compare(line, out, '0, '1, "beam off after a reset");
    end
    if (trial_kind == KIND_P) check_strobe(line, out);
    else if (out.blk !== 1'b0)
      bench_report::error($sformatf("line %0d (edge %0d): casc_out_blk before block 0", line, edge_count));
  endfunction

  // Decide block 0 from the first block start after the release
  // The beam takes it or starts at the next one. casc_out_blk may mark a block start that the
  // beam misses, but the beam never starts at one that casc_out_blk leaves out.
  function automatic void decide(int line, slot_outputs out);
    bit beam_taken;
    bit strobe_taken;
    string outcome;
    string counter;
    counter = "";
    beam_taken = out.valid === 1'b1;
    strobe_taken = trial_kind == KIND_P || out.blk === 1'b1;
    if (beam_taken) taken_by_offset[trial_kind][trial_offset]++;
    else missed_by_offset[trial_kind][trial_offset]++;
    if (!strobe_taken) counter_missed_by_offset[trial_kind][trial_offset]++;
    outcome = beam_taken ? "taken" : "missed";
    if (trial_kind != KIND_P) counter = strobe_taken ? ", taken by the block counter" : ", missed by the block counter";
    bench_report::note($sformatf("%s trial %0d: block start at edge %0d after the release %s by the beam%s",
                                 kind_name(trial_kind), trials_done, trial_offset, outcome, counter));
    if (!beam_taken && trial_offset >= strobe_taken_from)
      bench_report::error($sformatf("%s released after edge %0d: block start at edge %0d after it missed by the beam, line %0d (edge %0d) gave %h, block 0 would give %h",
                                    kind_name(trial_kind), release_edge, trial_offset, line, edge_count,
                                    {out.blk, out.pkt, out.valid, out.data},
                                    restart.expected[line % period_lines][34:0]));
    if (beam_taken && !strobe_taken)
      bench_report::error("beam starts at a block start that casc_out_blk does not mark");
    origin = beam_taken ? line : line + BLOCK;
    fresh = 1'b1;
    if (trial_kind != KIND_P) strobe_origin = strobe_taken ? line : line + BLOCK;
    trial_on = 1'b0;
    if (first_valid < 0 && trial_kind != KIND_P && trial_offset > take_edge_limit)
      bench_report::error("no upstream word was taken before block 0");
    check_epoch(line, out);
    check_strobe(line, out);
  endfunction

  // One reset, released between the edges that are offset and offset - 1 edges before the
  // edge of the block start at line target, at a fraction of the slot
  // A pulse raises prst_n again after pulse ns, under the specification's minimum, so the stop
  // that it began ends after the release. This is the stop released early of the interface,
  // section Resets, which still ends in the clear and clears the sample side of the crossings.
  // The windows count from the end of a reset of the given length.
  task automatic trial(int kind, int target, int offset, real fraction, real length, real pulse);
    int lead;
    int release_after;
    real release_time;
    real fall_time;
    real fall_phase;
    real sclk_now;

    lead = int'(length / sclk_period) + 3;
    release_after = base + target - offset;
    run_to(release_after - lead);
    sclk_now = last_sclk_edge;
    release_time = sclk_now + (lead + fraction) * sclk_period;
    fall_time = release_time - length;

    // Keep the fall clear of the edges, so that the bench counts each edge on one side of it
    fall_phase = fall_time - (sclk_now + $floor((fall_time - sclk_now) / sclk_period) * sclk_period);
    if (fall_phase < 1.2) fall_time = fall_time + 1.3;
    else if (fall_phase > sclk_period - 0.5) fall_time = fall_time + 1.8;
    #(fall_time - $realtime);
    trial_on = 1'b1;
    trial_kind = kind;
    short_pulse = pulse > 0.0;
    clear_edge = -1;
    last_beam = 0;
    trial_offset = offset;
    fall_edge = edge_count;
    released = 1'b0;
    dropped = 1'b0;
    candidate = target;
    first_taken = -1;
    first_valid = -1;
    if (kind != KIND_S) prst_n = 1'b0;
    if (kind != KIND_P) srst_n = 1'b0;
    if (pulse > 0.0) fork
      begin
        #(pulse);
        prst_n = 1'b1;
      end
    join_none

    // Send words from the release on, and a few before it that must never appear
    if (kind != KIND_P) begin
      override.delete();
      for (int line = target - offset - 6; line < target; line++) override[line] = {16'hc0de, 16'(line)};
    end
    #(release_time - $realtime);
    if (edge_count != release_after)
      bench_report::error($sformatf("release after edge %0d, planned after edge %0d", edge_count, release_after));
    release_edge = edge_count;
    released = 1'b1;
    prst_n = 1'b1;
    srst_n = 1'b1;
    if (pulse > 0.0)
      bench_report::note($sformatf("%s low for %0.1f ns, timed as a reset of %0.1f ns released %0.2f of a slot after edge %0d, block start at edge %0d",
                                   kind_name(kind), pulse, $realtime - fall_time, fraction, release_edge, base + target));
    else
      bench_report::note($sformatf("%s low for %0.1f ns, released %0.2f of a slot after edge %0d, block start at edge %0d",
                                   kind_name(kind), $realtime - fall_time, fraction, release_edge, base + target));
    trials_done++;
  endtask

  // --------------------------------------------------------------------
  // Per-edge step: check this edge's outputs, then drive the next slot

  always @(posedge sclk) begin
    slot_outputs out;
    int line;
    edge_count = edge_count + 1;
    last_sclk_edge = $realtime;
    #0.8;
    out = {casc_out_data, casc_out_valid, casc_out_pkt, casc_out_blk};
    line = edge_count - base - LATENCY;
    if (replaying && case_name == "release") begin
      if (line >= -LATENCY) begin
        if (trial_on && edge_count > fall_edge) check_trial(line, out);
        else begin
          check_epoch(line, out);
          check_strobe(line, out);
        end
      end
      in = release_inputs(edge_count + 1 - base);
    end else if (replaying) begin
      stimulus.check(line, out);
      in = stimulus.compose(edge_count + 1 - base);
      if (switch_line >= 0 && edge_count - base == switch_line) fork switch_to_w(); join_none
    end
  end

  // --------------------------------------------------------------------
  // Steps

  task automatic wait_edge();
    @(posedge sclk);
    #0.2;
  endtask

  task automatic run_to(int count);
    while (edge_count < count) wait_edge();
  endtask

  function automatic real random_phase(real period);
    return period * random.range(0, 999) / 1000.0;
  endfunction

  // Watchdog
  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        $display("BENCH FAIL: watchdog expired at %0.1f ns in case %s", $realtime, case_name);
        $finish;
      end
    end
  end

  // Start pclk_w at the period and pclk_n at 1.5 times it, each at a random phase
  task automatic start_processing_clocks();
    real start_w;
    real start_n;
    start_w = random_phase(pclk_period);
    start_n = random_phase(1.5 * pclk_period);
    fork
      begin
        #(start_w);
        forever begin
          pclk_w = ~pclk_w;
          #(pclk_period / 2.0);
          if (!pclk_w && pause_w > 0.0) begin
            #(pause_w);
            pause_w = 0.0;
          end
        end
      end
      begin
        #(start_n);
        forever begin
          pclk_n = ~pclk_n;
          #(0.75 * pclk_period);
          if (!pclk_n && pause_n > 0.0) begin
            #(pause_n);
            pause_n = 0.0;
          end
        end
      end
    join_none
  endtask

  // Start sclk at a random phase. It takes a new half period only at a rising edge.
  task automatic start_sample_clock();
    real start_s;
    start_s = random_phase(sclk_period);
    fork
      begin
        #(start_s);
        forever begin
          sclk_half = sclk_next_half;
          sclk = 1'b1;
          #(sclk_half);
          sclk = 1'b0;
          #(sclk_half);
          if (pause_s > 0.0) begin
            #(pause_s);
            pause_s = 0.0;
          end
        end
      end
    join_none
  endtask

  // Lower both resets under test_mode, so that every synchronized reset falls when test_mode
  // drops. A two-state simulator clears a flip-flop only on a falling reset or on a clock edge in
  // reset. The clock mux has no reset, so pclk_w and pclk_n run for 40 pclk_w cycles first: the
  // stop closes both gates from their power-up state while tck is on the roots, and the root
  // cannot clock the processing domain before it is cleared.
  task automatic power_up();
    #1.0;
    prst_n = 1'b0;
    srst_n = 1'b0;
    start_processing_clocks();
    #(40 * pclk_period);
`ifndef RESET_BENCH_WITHOUT_MONITOR
    if (dut.u_clocking.u_pclk_mux.stopped !== 1'b1)
      bench_report::error("the clock mux is not stopped 40 pclk_w cycles after the resets fell");
`endif
    test_mode = 1'b0;
    start_sample_clock();
    #400.0;
    wait_edge();
    #(1.0 + random_phase(sclk_period - 2.0));
    prst_n = 1'b1;
    srst_n = 1'b1;
    bench_report::note("resets released");
    run_to(edge_count + 16);
  endtask

  function automatic vector_case load(string name);
    vector_case vectors;
    vectors = new(name);
    if (vectors.load() <= 0) begin
      bench_report::error($sformatf("case %s cannot be read", name));
      return null;
    end
    bench_report::note($sformatf("%s: %0d slots", name, vectors.stim.size()));
    return vectors;
  endfunction

  // N to W in the burst: mode_sel falls in the slot after the tenth header, and sclk runs at
  // its mode W rate from the next edge
  task automatic switch_to_w();
    #(1.0 + random_phase(sclk_period / 2.0));
    mode_sel = 1'b0;
    sclk_next_half = 0.75 * pclk_period;
    sclk_period = 1.5 * pclk_period;
    bench_report::note("mode_sel lowered after the tenth header, sclk at the mode W rate from the next edge");
  endtask

  // --------------------------------------------------------------------
  // Runs

  // Replay a burst case once from a reset of both sides
  task automatic burst(string name, int repetition);
    int lines;
    int start;

    stimulus = load(name);
    if (stimulus == null) return;
    lines = stimulus.expected.size();
    start = stimulus.first_strobe();
    header_lines.delete();
    requests_expected = 0;
    requests_seen = 0;
    list_requests(start);
    bench_report::note($sformatf("replay %0d: %0d delay and page changes in the case", repetition, requests_expected));

    // Switch after the tenth delay or page header
    switch_line = -1;
    if (name == "config_burst_switch") begin
      if (header_lines.size() < 10) bench_report::error("config_burst_switch holds fewer than ten headers");
      else switch_line = header_lines[9];
    end

    base = edge_count + 40;
    watchdog_ns = $realtime + (lines + LATENCY + 100) * sclk_period * 1.5;
    replaying = 1'b1;
    for (int block = 8; block * BLOCK < lines + LATENCY; block += 8) begin
      run_to(base + block * BLOCK);
      bench_report::note($sformatf("slot %0d: %0d mismatches, %0d of %0d changes arrived", block * BLOCK,
                                   stimulus.mismatches, requests_seen, requests_expected));
    end
    run_to(base + lines + LATENCY + 1);
    replaying = 1'b0;
    bench_report::note($sformatf("%s: %0d slots compared, %0d mismatches", name, stimulus.checked,
                                 stimulus.mismatches));
    if (stimulus.checked != lines)
      bench_report::error($sformatf("%s: %0d of %0d slots compared", name, stimulus.checked, lines));
    close_requests();
  endtask

  // Reset both sides, return to the run's mode and move every clock to a new random phase
  // The clocks pause only while both resets are low, so no domain sees a short cycle.
  task automatic reset_again(bit mode_n);
    real length;
    length = RESET_MIN_NS + 20.0 + random_phase(20.0);
    wait_edge();
    #(1.0 + random_phase(sclk_period - 2.0));
    prst_n = 1'b0;
    srst_n = 1'b0;
    sclk_period = (mode_n ? 2.25 : 1.5) * pclk_period;
    sclk_next_half = sclk_period / 2.0;
    #(length / 2.0);
    mode_sel = mode_n;
    pause_w = random_phase(pclk_period);
    pause_n = random_phase(1.5 * pclk_period);
    pause_s = random_phase(sclk_period);
    #(length / 2.0);
    wait_edge();
    #(1.0 + random_phase(sclk_period - 2.0));
    prst_n = 1'b1;
    srst_n = 1'b1;
    bench_report::note($sformatf("both resets low for %0.1f ns, clock phases moved", length));
    run_to(edge_count + 16);
  endtask

  task automatic release_trials(int kind, int first_offset, int last_offset, int phases, real pulse_min,
                                real pulse_max);
    int target;
    int lines;
    real fraction;
    real length;
    real pulse;
    int pulses;

    stimulus = load("reset_release");
    restart = new("reset_release_restart");
    if (stimulus == null || restart.read_file("tests/cases/reset_release.restart.hex", 9, 1'b1) <= 0) return;
    lines = stimulus.expected.size();
    period_lines = restart.expected.size();
    if (lines != 2 * period_lines) begin
      bench_report::error("reset_release: the restart file does not cover one period");
      return;
    end
    list_requests(stimulus.first_strobe());
    if (last_offset > MAX_OFFSET || first_offset < 1) begin
      bench_report::error($sformatf("offsets %0d to %0d lie outside 1 to %0d", first_offset, last_offset, MAX_OFFSET));
      return;
    end

    // Keep pulses to prst_n alone, and long enough for the two pclk_w stages of the stop
    if (pulse_max > 0.0 && (kind != KIND_P || pulse_min < 2.0 * pclk_period || pulse_max < pulse_min ||
                            pulse_max >= RESET_MIN_NS)) begin
      bench_report::error($sformatf("pulses of %0.1f to %0.1f ns need +reset=p and must lie within %0.1f to %0.1f ns",
                                    pulse_min, pulse_max, 2.0 * pclk_period, RESET_MIN_NS));
      return;
    end
`ifdef RESET_BENCH_WITHOUT_MONITOR
    if (pulse_max > 0.0) begin
      bench_report::error("pulses need the clear monitor, which finds the processing clear");
      return;
    end
`endif
    pulses = 0;

    base = edge_count + 40;
    watchdog_ns = $realtime + ((last_offset - first_offset + 1) * phases + FIRST_TRIAL_BLOCK + 4) *
                  TRIAL_BLOCKS * BLOCK * sclk_period * 1.5;
    replaying = 1'b1;
    target = FIRST_TRIAL_BLOCK * BLOCK;

    // Sweep the offset and the fraction of the slot, each reset of random length
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      for (int phase = 0; phase < phases; phase++) begin
        // Release from 1 ns after an edge, once the bench has sampled, to 0.1 ns before the next
        fraction = (phase + random.range(0, 999) / 1000.0) / phases;
        fraction = (1.0 + (sclk_period - 1.1) * fraction) / sclk_period;
        length = RESET_MIN_NS + 1.8 + (RESET_MAX_NS - RESET_MIN_NS - 1.8) * random.range(0, 1000) / 1000.0;
        pulse = 0.0;
        if (pulse_max > 0.0) begin
          pulse = pulse_min + (pulse_max - pulse_min) * random.range(0, 1000) / 1000.0;
          pulses++;
        end
        trial(kind, target, offset, fraction, length, pulse);
        target += TRIAL_BLOCKS * BLOCK;
      end
    end
    run_to(base + target + LATENCY);
    replaying = 1'b0;
    if (trial_on) bench_report::error("the last trial did not decide");

    // Check that every pulse ended before its processing clear, so that each one tested a stop
    // released early
`ifndef RESET_BENCH_WITHOUT_MONITOR
    if (pulses > 0) begin
      bench_report::note($sformatf("%0d pulses of %0.1f to %0.1f ns, %0d processing clears with both resets high",
                                   pulses, pulse_min, pulse_max, dut.u_clocking.u_clear_monitor.released_clears));
      if (dut.u_clocking.u_clear_monitor.released_clears < pulses)
        bench_report::error($sformatf("only %0d of %0d pulses ended before their processing clear",
                                      dut.u_clocking.u_clear_monitor.released_clears, pulses));
    end
`endif
    close_requests();
    report_figures(kind, first_offset, last_offset);
  endtask

  function automatic void report_figures(int kind, int first_offset, int last_offset);
    int largest_miss;
    largest_miss = -1;
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      bench_report::note($sformatf("%s: block start at edge %0d after the release: beam took %0d, missed %0d, block counter missed %0d",
                                   kind_name(kind), offset, taken_by_offset[kind][offset],
                                   missed_by_offset[kind][offset], counter_missed_by_offset[kind][offset]));
      if (missed_by_offset[kind][offset] > 0) largest_miss = offset;
    end
    bench_report::note($sformatf("figure missed_strobe_edges %s %0d", kind_name(kind), largest_miss));
    if (kind == KIND_P) begin
      bench_report::note($sformatf("figure beam_drop_edge %0d to %0d%s", drop_low, drop_high,
                                   short_pulse ? " after the processing clear" : ""));
    end else if (take_high < 0) begin
      bench_report::note("figure first_word_edge not measured, no block start came late enough");
    end else begin
      bench_report::note($sformatf("figure first_word_edge %0d to %0d", take_low, take_high));
      bench_report::note($sformatf("figure first_valid_edge %0d to %0d", valid_low, valid_high));
    end
  endfunction

  // --------------------------------------------------------------------
  // Main

  initial begin
    string mode;
    string reset_kind;
    string vectors;
    int kind;
    int first_offset;
    int last_offset;
    int phases;
    int repeats;
    real pulse_min;
    real pulse_max;

    if (!$value$plusargs("case=%s", case_name)) case_name = "burst";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("mode=%s", mode)) mode = "w";
    if (!$value$plusargs("period_ns=%f", pclk_period)) pclk_period = 7.5;
    if (!$value$plusargs("reset=%s", reset_kind)) reset_kind = "p";
    if (!$value$plusargs("first=%d", first_offset)) first_offset = 3;
    if (!$value$plusargs("last=%d", last_offset)) last_offset = 5;
    if (!$value$plusargs("phases=%d", phases)) phases = 8;
    if (!$value$plusargs("repeats=%d", repeats)) repeats = 1;
    if (!$value$plusargs("pulse_min=%f", pulse_min)) pulse_min = 0.0;
    if (!$value$plusargs("pulse_max=%f", pulse_max)) pulse_max = pulse_min;
    void'($value$plusargs("drop_limit=%d", drop_edge_limit));
    void'($value$plusargs("take_limit=%d", take_edge_limit));
    void'($value$plusargs("taken_from=%d", strobe_taken_from));
    if (case_name == "burst_switch") mode = "n";
    mode_sel = mode == "n";
    sclk_period = (mode_sel ? 2.25 : 1.5) * pclk_period;
    sclk_next_half = sclk_period / 2.0;
    bench_report::test = case_name;
    random = new(seed);
    bench_report::note($sformatf("seed %0d, mode %s, pclk_w %0.3f ns, sclk %0.3f ns", seed, mode_sel ? "N" : "W",
                                 pclk_period, sclk_period));
    kind = reset_kind == "s" ? KIND_S : (reset_kind == "both" ? KIND_BOTH : KIND_P);

    if (reset_kind != "p" && reset_kind != "s" && reset_kind != "both")
      bench_report::error($sformatf("unknown reset %s, expected p, s or both", reset_kind));

    power_up();
    if (case_name == "burst" || case_name == "burst_switch") begin
      vectors = "config_burst";
      if (case_name == "burst_switch") vectors = "config_burst_switch";
      for (int repetition = 1; repetition <= repeats; repetition++) begin
        if (repetition > 1) reset_again(mode_sel || case_name == "burst_switch");
        burst(vectors, repetition);
      end
    end else if (case_name == "release") begin
      release_trials(kind, first_offset, last_offset, phases, pulse_min, pulse_max);
    end else begin
      bench_report::error($sformatf("unknown case %s", case_name));
    end

`ifndef RESET_BENCH_WITHOUT_MONITOR
    dut.u_clocking.u_clear_monitor.summary();
`endif

    if (bench_report::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s (%0d errors)", bench_report::first, bench_report::errors);
    end
    $finish;
  end

endmodule
