// Derived from ttd_tile_tb.sv for grade 150 by scripts/grade_bench.py
// Tile testbench
`timescale 1ns/1ps

module ttd_tile_tb;
  import ttd_tb_pkg::*;

  // Tile ports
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
  string test_name = "";
  int seed = 1;
  real sclk_half = 5.0;
  real watchdog_ns = 100000.0;
  int edge_count = 0;
  bit scoreboard_on = 1'b0;
  int check_from = 0;
  vector_case replay = null;
  int replay_base = 0;
  random_source random;
  stimulus traffic;
  tile_model model;

  // Outputs change only at rising sclk edges, apart from the asynchronous sample reset
  slot_outputs settled_outputs = '0;
  bit settled_watch = 1'b0;
  int srst_falls = 0;
  int edge_falls = 0;
  int settled_falls = 0;

  always @(negedge srst_n) srst_falls++;

  always @(negedge sclk) begin
    #0.3;
    if (settled_watch && srst_falls == settled_falls &&
        {casc_out_data, casc_out_valid, casc_out_pkt, casc_out_blk} !== settled_outputs)
      bench_report::error($sformatf("outputs changed between sclk rising edges after edge %0d", edge_count));
  end

  // Watchdog
  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        $display("BENCH FAIL: watchdog expired at %0.1f ns in test %s", $realtime, test_name);
        $finish;
      end
    end
  end

  // Step every sample clock: check this edge, then drive the next slot
  always @(posedge sclk) begin
    slot_outputs outputs;
    edge_count = edge_count + 1;
    edge_falls = srst_falls;
    #0.8;
    outputs = {casc_out_data, casc_out_valid, casc_out_pkt, casc_out_blk};
    settled_outputs = outputs;
    settled_falls = edge_falls;
    settled_watch = scoreboard_on;
    if (replay != null) settled_watch = 1'b1;
    if (replay != null) begin
      replay.check(edge_count - replay_base - LATENCY, outputs);
      in = replay.compose(edge_count + 1 - replay_base);
    end else begin
      // A sample reset that fell after the edge may have cleared this slot's outputs already
      if (scoreboard_on && !(srst_falls != edge_falls && outputs === '0)) model.check(edge_count, check_from, outputs);
      in = traffic.compose(edge_count + 1, !scoreboard_on);
    end
    model.watch_impulse(edge_count, outputs);
    model.record(edge_count + 1, in, scoreboard_on);
  end

  // --------------------------------------------------------------------
  // Steps

  task automatic wait_edge();
    @(posedge sclk);
    #0.2;
  endtask

  task automatic run_to(int slot);
    while (edge_count < slot) wait_edge();
  endtask

  task automatic set_sclk(bit slow, real stretch);
    sclk_half = (slow ? 7.5 : 5.0) * stretch;
  endtask

  // Wait a random part of the current sample clock period
  task automatic random_delay();
    #(0.5 + (2.0 * sclk_half - 1.5) * random.range(0, 999) / 1000.0);
  endtask

  task automatic setup_clocks(bit mode_n, real stretch, bit overlap_phase = 1'b0);
    real start_w;
    real start_n;
    real start_s;
    mode_sel = mode_n;
    set_sclk(mode_n, stretch);
    start_w = random.range(0, 666) / 100.0;
    start_n = random.range(0, 999) / 100.0;
    start_s = random.range(0, 888) / 100.0;

    // Let pclk_n rise 2.0 to 3.6 ns after a pclk_w rising edge. At this phase a
    // pclk_w gate that opens less than 3.75 ns after the last pclk_n pulse has
    // started leaves a phase under 3.75 ns on the processing root, wherever the
    // handover falls. At a random phase such an overlap can merge into pulses
    // of normal length.
    if (overlap_phase) start_n = start_w + 3.3335 * random.range(0, 2) + random.range(178, 320) / 100.0;
    fork
      begin
        #(start_w);
        forever begin
          pclk_w = ~pclk_w;
          #3.3335;
        end
      end
      begin
        #(start_n);
        forever begin
          pclk_n = ~pclk_n;
          #5.0;
        end
      end
      begin
        #(start_s);
        forever begin
          sclk = 1'b1;
          #(sclk_half);
          sclk = 1'b0;
          #(sclk_half);
        end
      end
    join_none
  endtask

  // Lower both resets under test_mode before any clock starts, so that every
  // synchronized reset falls when test_mode drops. A two-state simulator
  // clears a flip-flop only on a falling reset or on a clock edge during
  // reset, and from a random start a synchronized reset can already be low
  // behind the stopped processing clock and the closed clock gates.
  task automatic power_up();
    #1.0;
    prst_n = 1'b0;
    srst_n = 1'b0;
    #1.0;
    test_mode = 1'b0;
    #1.0;
    bench_report::note("resets lowered under test_mode, clocks starting");
  endtask

  task automatic initial_reset(real length);
    reset_epoch e;
    e = model.assert_reset(0, 1'b1, 1'b1);
    prst_n = 1'b0;
    srst_n = 1'b0;
    #(length);
    wait_edge();
    random_delay();
    prst_n = 1'b1;
    srst_n = 1'b1;
    model.release_reset(e, edge_count + 1);
    bench_report::note("resets released");
  endtask

  function automatic string reset_name(bit processing, bit sample);
    if (processing && sample) return "both resets";
    if (processing) return "processing reset";
    return "sample reset";
  endfunction

  task automatic pulse_reset(bit processing, bit sample, real length);
    reset_epoch e;
    e = model.assert_reset(edge_count + 1, sample, processing);
    if (processing) prst_n = 1'b0;
    if (sample) srst_n = 1'b0;
    #(length);
    if (processing) prst_n = 1'b1;
    if (sample) srst_n = 1'b1;
    model.release_reset(e, edge_count + 1);
    bench_report::note($sformatf("%s for %0.1f ns from edge %0d", reset_name(processing, sample), length, e.fall));
  endtask

  task automatic start_traffic(int strobe_delay);
    scoreboard_on = 1'b1;
    check_from = edge_count + 2;
    traffic.strobes_on = 1'b1;
    traffic.strobe_phase = edge_count + strobe_delay;
  endtask

  task automatic wait_framed();
    while (!model.current().resolved) wait_edge();
  endtask

  // --------------------------------------------------------------------
  // Vector replays

  // Replay a vector case, optionally switching W to N to W on the way
  task automatic run_vectors(string name, bit with_switch);
    vector_case vectors;
    int lines;
    int first_strobe;
    int w_to_n;
    int n_selected;
    int n_to_w;
    int w_restored;

    vectors = new(name);
    lines = vectors.load();
    if (lines <= 0) return;
    bench_report::note($sformatf("replaying %s, %0d slots", name, lines));
    watchdog_ns = $realtime + (lines + 2 * LATENCY + 100) * 2.0 * 15.0;
    first_strobe = vectors.first_strobe();

    replay_base = edge_count + 40;
    replay = vectors;
    if (with_switch) begin
      // Sample clock lowered first, processing clock follows; back in reverse order
      w_to_n = first_strobe + 4 * BLOCK + 17;
      n_selected = w_to_n + 120;
      n_to_w = n_selected + 200;
      w_restored = n_to_w + 120;
      if (first_strobe < 0 || w_restored + 150 > lines) begin
        bench_report::error($sformatf("%s is too short for the switch: %0d slots, %0d needed", name, lines,
                                      w_restored + 150));
      end else begin
        run_to(replay_base + w_to_n - 1);
        set_sclk(1'b1, 1.0);
        bench_report::note("sclk lowered to 66.67 MHz, pclk_w still selected");
        run_to(replay_base + n_selected - 1);
        random_delay();
        mode_sel = 1'b1;
        bench_report::note("mode_sel raised");
        run_to(replay_base + n_to_w - 1);
        random_delay();
        mode_sel = 1'b0;
        bench_report::note("mode_sel lowered, sclk still at 66.67 MHz");
        run_to(replay_base + w_restored - 1);
        set_sclk(1'b0, 1.0);
        bench_report::note("sclk raised to 100 MHz");
      end
    end
    run_to(replay_base + lines + LATENCY + 1);
    replay = null;
    bench_report::note($sformatf("%s: %0d slots compared, %0d mismatches", name, vectors.checked, vectors.mismatches));
    if (vectors.window_length > 0)
      bench_report::note($sformatf("%0d valid output words in %0d slots from block 0 on", vectors.window_valid,
                                   vectors.window_length));
    if (!with_switch && name == "workload" && mode_sel == 1'b0 && vectors.window_length > 0)
      $display("FIGURE samples_per_sclk %0.4f", real'(vectors.window_valid) / vectors.window_length);
  endtask

  // Both resets and all-zero inputs between two replays
  task automatic replay_gap();
    wait_edge();
    random_delay();
    pulse_reset(1'b1, 1'b1, 300.0);
    run_to(edge_count + 16);
  endtask

  // Impulse through each channel after a fresh reset; returns the measured latency
  task automatic measure_latency(output int latency);
    int origin;
    int slot;

    traffic.elem_mode = ELEM_ZERO;
    traffic.up_mode = UP_INVALID;
    replay_gap();
    start_traffic(24);
    wait_framed();
    origin = model.current().origin;
    watchdog_ns = $realtime + 12 * BLOCK * 2.0 * 2.0 * sclk_half + 10000.0;
    void'(traffic.load_page(origin + 2, 0, 1'b1));

    model.impulse_slot = origin + 5 * BLOCK + 7;
    traffic.impulse_at[model.impulse_slot * CHANNELS] = pack_iq(12000, -12000);
    for (int c = 1; c < CHANNELS; c++) begin
      slot = origin + 10 * BLOCK + 5 + 13 * c;
      traffic.impulse_at[slot * CHANNELS + c] = pack_iq(-5000 * c, 3000 * c);
    end
    model.impulse_watch = 1'b1;
    run_to(origin + 11 * BLOCK + LATENCY + 4);
    model.impulse_watch = 1'b0;
    latency = model.impulse_peak_edge < 0 ? -1 : model.impulse_peak_edge - model.impulse_slot;
    bench_report::note($sformatf("impulse of channel 0 at slot %0d peaks %0d slots later at %0d", model.impulse_slot,
                                 latency, model.impulse_peak));
    if (latency != LATENCY) bench_report::error($sformatf("measured latency %0d, specified %0d", latency, LATENCY));
  endtask

  // --------------------------------------------------------------------
  // Runs

  task automatic test_stream(bit mode_n);
    int latency;
    setup_clocks(mode_n, 1.0);
    initial_reset(400.0);
    run_to(edge_count + 16);
    if (mode_n) begin
      run_vectors("impulse", 1'b0);
      replay_gap();
    end
    run_vectors("workload", 1'b0);
    measure_latency(latency);
    $display("FIGURE %s %0d", mode_n ? "latency_n_sclk" : "latency_w_sclk", latency);
  endtask

  task automatic test_switch();
    setup_clocks(1'b0, 1.0, 1'b1);
    initial_reset(400.0);
    run_to(edge_count + 16);
    run_vectors("workload", 1'b1);
  endtask

  task automatic test_packets();
    int base;
    int origin;
    int slot;
    int re;
    int im;
    int channel;
    int block;
    int base_delays[4] = '{2500, 900, 3300, 100};
    int large_delays[4] = '{4096, 4097, 6000, 8191};

    setup_clocks(1'b0, 1.0);
    initial_reset(300.0);
    traffic.elem_mode = ELEM_RANDOM;
    traffic.invalid_percent = 5;
    traffic.up_mode = UP_RANDOM;
    run_to(edge_count + 4);
    base = edge_count + 2;
    start_traffic(70);

    // Before framing: ignored, but forwarded
    traffic.schedule_packet(base + 10, header(TYPE_DELAY, 0, 1'b1, 0, 1, 3000));
    traffic.schedule_packet(base + 12, header(TYPE_PAGE, 0, 1'b1, 0, 1, 3));
    traffic.schedule_packet(base + 14, header(TYPE_DELAY, 2, 1'b1, 0, 1, 100));
    wait_framed();
    origin = model.current().origin;
    watchdog_ns = $realtime + 60 * BLOCK * 10.0 * 2.0;
    bench_report::note($sformatf("framing started at slot %0d", origin));

    // Four pages for all channels, then a few channel writes
    slot = origin + 2;
    for (int page = 0; page < 4; page++) slot = traffic.load_page(slot, page, 1'b0);
    for (int k = 0; k < 8; k++) begin
      traffic.random_coef(re, im);
      traffic.schedule_coef(slot, 0, 1'b0, 2, 1, k, re, im);
      slot += 2;
    end
    traffic.random_coef(re, im);
    traffic.schedule_coef(slot, 0, 1'b0, 0, 3, 5, re, im);

    // Two delay changes pending, named in reversed block order
    traffic.schedule_packet(origin + 12 * BLOCK + 30, header(TYPE_DELAY, 0, 1'b0, 1, 3, 1000));
    traffic.schedule_packet(origin + 12 * BLOCK + 34, header(TYPE_DELAY, 0, 1'b0, 1, 2, 2500));

    // Two page changes for one block: the all-channel packet comes last and wins
    traffic.schedule_packet(origin + 13 * BLOCK + 30, header(TYPE_PAGE, 0, 1'b0, 2, 3, 1));
    traffic.schedule_packet(origin + 13 * BLOCK + 32, header(TYPE_PAGE, 0, 1'b1, 0, 3, 2));

    // Delays 4096 and 0 for one block, the channel packet last; a third change dropped
    traffic.schedule_packet(origin + 17 * BLOCK + 20, header(TYPE_DELAY, 0, 1'b1, 0, 3, 4096));
    traffic.schedule_packet(origin + 17 * BLOCK + 24, header(TYPE_DELAY, 0, 1'b0, 3, 3, 0));
    traffic.schedule_packet(origin + 17 * BLOCK + 28, header(TYPE_DELAY, 0, 1'b0, 0, 5, 300));
    traffic.schedule_packet(origin + 17 * BLOCK + 30, header(TYPE_DELAY, 0, 1'b0, 0, 4, 700));

    // Packets for other tiles and of other types
    slot = origin + 18 * BLOCK + 4;
    traffic.schedule_packet(slot, header(TYPE_DELAY, 1, 1'b1, 0, 2, 1234));
    traffic.schedule_packet(slot + 2, header(TYPE_PAGE, 15, 1'b1, 0, 2, 3));
    traffic.schedule_coef(slot + 4, 3, 1'b1, 0, 0, 0, -16384, 0);
    traffic.schedule_packet(slot + 8, header(0, 0, 1'b1, 0, 2, 55));
    traffic.schedule_packet(slot + 10, header(9, 5, 1'b1, 0, 2, 66));
    traffic.schedule_packet(slot + 12, header(TYPE_COEF, 0, 1'b1, 0, 0, 1));

    // Ahead 0 ignored. Delays above 4096 clamp and replace the entries for block 20, channel 3's too
    slot = origin + 18 * BLOCK + 30;
    traffic.schedule_packet(slot, header(TYPE_DELAY, 0, 1'b1, 0, 0, 2000));
    traffic.schedule_packet(slot + 2, header(TYPE_DELAY, 0, 1'b1, 0, 2, 4097));
    traffic.schedule_packet(slot + 4, header(TYPE_DELAY, 0, 1'b1, 0, 2, 8191));
    traffic.schedule_packet(slot + 6, header(TYPE_PAGE, 0, 1'b1, 0, 0, 3));

    // Two page changes pending in every channel in reversed block order, and a third dropped
    traffic.schedule_packet(origin + 18 * BLOCK + 40, header(TYPE_PAGE, 0, 1'b1, 0, 3, 3));
    traffic.schedule_packet(origin + 18 * BLOCK + 42, header(TYPE_PAGE, 0, 1'b1, 0, 2, 1));
    traffic.schedule_packet(origin + 19 * BLOCK + 10, header(TYPE_PAGE, 0, 1'b1, 0, 3, 0));

    // Strobe slot with a packet, a stray strobe and a missing one
    traffic.schedule_packet(origin + 19 * BLOCK, header(7, 0, 1'b0, 1, 1, 77));
    traffic.strobe_extra[origin + 19 * BLOCK + 20] = 1'b1;
    traffic.strobe_skip[origin + 21 * BLOCK] = 1'b1;

    // Random changes, delay in even blocks and page in odd ones
    for (int b = 22; b < 32; b++) begin
      channel = random.range(0, 4);
      if (b % 2 == 0)
        traffic.schedule_packet(origin + b * BLOCK + 30,
                                header(TYPE_DELAY, 0, channel == 4, channel % 4, 1, random.range(0, 4096)));
      else
        traffic.schedule_packet(origin + b * BLOCK + 30,
                                header(TYPE_PAGE, 0, channel == 4, channel % 4, 1, random.range(0, 3)));
    end

    // Delays from 4096 up in one channel each, from an all-channel delay of 1800 in block 34
    traffic.schedule_packet(origin + 33 * BLOCK + 20, header(TYPE_DELAY, 0, 1'b1, 0, 1, 1800));
    for (int c = 0; c < CHANNELS; c++)
      traffic.schedule_packet(origin + 33 * BLOCK + 24 + 2 * c, header(TYPE_DELAY, 0, 1'b0, c, 2 + c, large_delays[c]));

    // The same values in all channels, each two blocks after a delay in range
    for (int k = 0; k < 4; k++) begin
      block = 41 + 4 * k;
      traffic.schedule_packet(origin + (block - 1) * BLOCK + 30, header(TYPE_DELAY, 0, 1'b1, 0, 1, base_delays[k]));
      traffic.schedule_packet(origin + block * BLOCK + 30, header(TYPE_DELAY, 0, 1'b1, 0, 2, large_delays[k]));
    end

    // Channel packet after an all-channel one for block 55: channel 3 keeps 0, the others clamp
    traffic.schedule_packet(origin + 53 * BLOCK + 34, header(TYPE_DELAY, 0, 1'b0, 3, 2, 0));

    // Not for this tile, and ahead 0, while block 49 runs at delay 3300
    traffic.schedule_packet(origin + 49 * BLOCK + 10, header(TYPE_DELAY, 3, 1'b1, 0, 1, 8191));
    traffic.schedule_packet(origin + 49 * BLOCK + 14, header(TYPE_DELAY, 0, 1'b1, 0, 0, 6000));

    run_to(origin + 14 * BLOCK);
    bench_report::note("pages loaded, two delay changes pending");
    run_to(origin + 22 * BLOCK);
    bench_report::note("foreign, ignored and dropped packets sent");
    run_to(origin + 33 * BLOCK + LATENCY + 2);
    bench_report::note($sformatf("%0d packet words forwarded, %0d changes dropped by the queue model",
                                 model.packets_seen, model.changes_dropped));
    if (model.changes_dropped != 5)
      bench_report::error($sformatf("the model dropped %0d channel changes, the run plans five", model.changes_dropped));

    run_to(origin + 40 * BLOCK + LATENCY + 2);
    bench_report::note("delays 4096, 4097, 6000 and 8191 checked in channels 0 to 3 alone, blocks 35 to 38");
    run_to(origin + 57 * BLOCK + LATENCY + 2);
    bench_report::note("delays 4096, 4097, 6000 and 8191 checked in all channels, blocks 43 to 56");
    bench_report::note($sformatf("%0d channel changes clamped to 4096 by the queue model", model.changes_clamped));
    if (model.changes_clamped != 23)
      bench_report::error($sformatf("the model clamped %0d channel changes, the run plans 23", model.changes_clamped));
  endtask

  task automatic test_coef_collision();
    int origin;
    int slot;
    int step;
    int re;
    int im;

    // Sample clock 0.44% slow, so that its phase drifts against pclk
    setup_clocks(1'b0, 1.0044);
    initial_reset(300.0);
    traffic.elem_mode = ELEM_TONE;
    traffic.up_mode = UP_INVALID;
    run_to(edge_count + 4);
    start_traffic(20);
    wait_framed();
    origin = model.current().origin;
    watchdog_ns = $realtime + 45 * BLOCK * 10.05 * 2.0;
    void'(traffic.load_page(origin + 2, 0, 1'b1));

    // Trains of writes to the tone's bin, one every two slots (three pclk
    // cycles) for a block. A one-slot gap halfway moves the later writes by
    // half a cycle, so that the train meets the frame's read of the bin on
    // every cycle phase.
    step = 0;
    for (int train = 0; train < 6; train++) begin
      slot = origin + BLOCK * (4 + 4 * train) + random.range(0, BLOCK - 1);
      for (int j = 0; j < 24; j++) begin
        step++;
        traffic.unit_coef(step, re, im);
        traffic.schedule_coef(slot + 2 * j + (j >= 12 ? 1 : 0), 0, 1'b1, 0, 0, traffic.tone_bin, re, im);
      end
    end
    run_to(origin + 29 * BLOCK - 1);
    bench_report::note($sformatf("bin %0d rewritten in 6 trains: %0d frames met a write", traffic.tone_bin,
                                 model.collision_frames));

    // Rewrite the whole active page under random data, in the order that calibration reads it
    traffic.elem_mode = ELEM_RANDOM;
    void'(traffic.load_page(origin + 30 * BLOCK + 2, 0, 1'b0, 1'b1));
    run_to(origin + 38 * BLOCK + LATENCY + 2);
    bench_report::note($sformatf("frames that met a write used the value before it %0d times, the last %0d, one between %0d, open %0d",
                                 model.collision_old, model.collision_new, model.collision_between,
                                 model.collision_either));
    if (model.collision_frames < 6) bench_report::error("fewer frames than trains met a coefficient write");

    held_write_resets();
  endtask

  // Find the first write of a train to bin 9 that its frame does not use.
  // The train starts two slots into the block, because a packet word in the
  // frame's last slot would hide the beam that tells the candidate.
  task automatic find_boundary(int parity, int first_step, output int offset);
    int start;
    int re;
    int im;
    int used;

    wait_framed();
    start = traffic.next_strobe(edge_count + 4 + 2 * BLOCK);

    // Settle bin 9 before the frame, then send the train
    traffic.unit_coef(first_step + 40, re, im);
    traffic.schedule_coef(start - BLOCK + 4, 0, 1'b1, 0, 0, traffic.tone_bin, re, im);
    for (int j = 0; j < 30; j++) begin
      traffic.unit_coef(first_step + j, re, im);
      traffic.schedule_coef(start + parity + 2 * j + 1, 0, 1'b1, 0, 0, traffic.tone_bin, re, im);
    end

    // Read the candidate of the frame before the train's block
    model.collision_mask = 0;
    run_to(start + LATENCY + 2);
    used = -1;
    if (model.collision_start == start - BLOCK)
      for (int m = 0; m < 32; m++) if (model.collision_mask == 32'd1 << m) used = m;
    offset = parity + 2 + 2 * used;
    bench_report::note($sformatf("frame of the block at %0d used value %0d of the train at parity %0d", start - BLOCK,
                                 used, parity));
    if (used < 1 || used > 29) begin
      bench_report::error($sformatf("the train at parity %0d did not span the read of bin %0d (mask %h, frame %0d)", parity,
                                    traffic.tone_bin, model.collision_mask, model.collision_start));
      offset = -1;
    end
  endtask

  // Write bin 9 in the boundary slot and drop prst_n a set time after the data word
  task automatic held_write_trial(int offset, real fall_ns, int step);
    int slot;
    int re;
    int im;

    wait_framed();
    slot = traffic.next_strobe(edge_count + 4) + offset;
    traffic.unit_coef(step, re, im);
    traffic.schedule_coef(slot - 1, 0, 1'b1, 0, 0, traffic.tone_bin, re, im);
    run_to(slot - 1);
    wait_edge();
    #(fall_ns);
    pulse_reset(1'b1, 1'b0, 135.0);
  endtask

  // Resets stepped across a write that may be held
  task automatic held_write_resets();
    reset_epoch e;
    int offset;
    int step;
    int trials;
    int re;
    int im;

    // Fix the clock phase so that every block reads bin 9 in the same cycle
    set_sclk(1'b0, 1.0);
    traffic.elem_mode = ELEM_TONE;
    step = 100;
    trials = 0;
    watchdog_ns = $realtime + (4 * 32 * 150 + 40 * BLOCK) * 10.0 * 1.5;

    for (int shift = 0; shift < 2; shift++) begin
      // Stretch one sclk period by half a pclk cycle, which moves the write
      // slots against the pclk edges, so that the other cycle phase is tried
      if (shift == 1) begin
        wait_edge();
        set_sclk(1'b0, 6.66675 / 5.0);
        wait_edge();
        set_sclk(1'b0, 1.0);
        bench_report::note("one sclk period stretched by 3.3335 ns");
      end

      for (int parity = 0; parity < 2; parity++) begin
        find_boundary(parity, step, offset);
        step += 30;
        if (offset < 0) continue;
        // Step the fall by under half a pclk_w cycle, up to the 10 slots in which the write counts as in flight
        for (int k = 0; k < 32; k++) begin
          held_write_trial(offset, 3.1 * k, step);
          step++;
          trials++;
        end
        bench_report::note($sformatf("sclk stretched %0d times, parity %0d: 32 resets from 0 to 96.1 ns after the write at offset %0d",
                                     shift, parity, offset));
      end
    end

    // Rewrite the bin that the resets left unknown, then check every bin under random data
    wait_framed();
    e = model.current();
    traffic.elem_mode = ELEM_RANDOM;
    traffic.random_coef(re, im);
    traffic.schedule_coef(e.origin + 2, 0, 1'b1, 0, 0, traffic.tone_bin, re, im);
    run_to(e.origin + 6 * BLOCK + LATENCY + 2);
    bench_report::note($sformatf("%0d resets near held writes, table checked in the blocks after block %0d", trials,
                                 e.origin));
  endtask

  task automatic test_resets(bit processing, bit sample, bit mode_n);
    reset_epoch e;
    int origin;
    int slot;
    int re;
    int im;
    int strobe;

    setup_clocks(mode_n, 1.0);
    initial_reset(300.0);
    traffic.elem_mode = ELEM_RANDOM;
    traffic.up_mode = UP_VALID;
    run_to(edge_count + 4);
    start_traffic(20);
    wait_framed();
    origin = model.current().origin;
    watchdog_ns = $realtime + 4000 * 2.0 * sclk_half * 1.5;

    // Four pages, then nonzero delays and page 1, so that a reset shows
    slot = origin + 2;
    for (int page = 0; page < 4; page++) slot = traffic.load_page(slot, page, 1'b0);
    for (int c = 0; c < CHANNELS; c++)
      traffic.schedule_packet(origin + 11 * BLOCK + 20 + 2 * c, header(TYPE_DELAY, 0, 1'b0, c, 2, random.range(1, 4096)));
    traffic.schedule_packet(origin + 11 * BLOCK + 28, header(TYPE_PAGE, 0, 1'b1, 0, 2, 1));
    run_to(origin + 14 * BLOCK + LATENCY);

    for (int i = 0; i < 6; i++) begin
      // A delay change crossing to pclk when the reset hits, i slots after it
      slot = traffic.next_strobe(edge_count + 4) + random.range(2, 12);
      traffic.schedule_packet(slot, header(TYPE_DELAY, 0, 1'b1, 0, 2, random.range(1, 4096)));

      // A coefficient write while the reset is asserted, which must be ignored
      if (i % 2 == 1) begin
        traffic.random_coef(re, im);
        traffic.schedule_coef(slot + i + 2, 0, 1'b1, 0, 0, random.range(0, 63), re, im);
      end
      run_to(slot + i - 1);
      random_delay();
      pulse_reset(processing, sample, 135.0);
      e = model.current();

      // Before block 0 the tile ignores packets
      strobe = traffic.next_strobe(e.rise);
      if (sample && strobe - e.rise >= 16) begin
        traffic.schedule_packet(e.rise + 6, header(TYPE_DELAY, 0, 1'b1, 0, 1, 2222));
        traffic.random_coef(re, im);
        traffic.schedule_coef(e.rise + 8, 0, 1'b1, 0, 0, random.range(0, 63), re, im);
      end

      wait_framed();
      origin = e.origin;
      bench_report::note($sformatf("reset %0d: block 0 at slot %0d", i, origin));

      // Name block 1 from inside block 0, so that the second frame after the
      // reset must find its own tag. Skipped when block 0 is only known from
      // the output, which comes too late for the packet.
      if (edge_count + 2 < origin + 4) begin
        traffic.schedule_packet(origin + 4, header(TYPE_DELAY, 0, 1'b1, 0, 1, 1000 + 500 * i));
        bench_report::note($sformatf("reset %0d: delay %0d named for block 1", i, 1000 + 500 * i));
      end

      // The tile takes changes again from block 0 on; every page is used once after a reset
      traffic.schedule_packet(origin + BLOCK + 20,
                              header(TYPE_DELAY, 0, 1'b0, random.range(0, 3), 2, random.range(0, 4096)));
      traffic.schedule_packet(origin + BLOCK + 22, header(TYPE_PAGE, 0, 1'b1, 0, 2, (i + 2) % 4));
      run_to(origin + 4 * BLOCK + LATENCY + 2);
    end
  endtask

  task automatic test_saturation(bit mode_n);
    int origin;
    int slot;

    setup_clocks(mode_n, 1.0);
    initial_reset(300.0);

    // Replay the model's case that saturates the transforms' stages
    run_to(edge_count + 16);
    run_vectors("fft_saturation", 1'b0);
    replay_gap();

    traffic.elem_mode = ELEM_RANDOM;
    traffic.up_mode = UP_FULL;
    run_to(edge_count + 4);
    start_traffic(20);
    wait_framed();
    origin = model.current().origin;
    watchdog_ns = $realtime + 30 * BLOCK * 2.0 * sclk_half * 1.5 + 10000.0;
    void'(traffic.load_page(origin + 2, 0, 1'b1));
    for (int c = 0; c < CHANNELS; c++)
      traffic.schedule_packet(origin + 3 * BLOCK + 20 + 2 * c, header(TYPE_DELAY, 0, 1'b0, c, 2, random.range(0, 4096)));

    // Page 1 for full-scale DC: coefficients of +-2 on bin 0 saturate calibration both ways in I and Q
    slot = traffic.load_page(origin + 17 * BLOCK + 2, 1, 1'b1);
    traffic.schedule_coef(slot, 0, 1'b0, 0, 1, 0, 32767, 0);
    traffic.schedule_coef(slot + 2, 0, 1'b0, 1, 1, 0, -32768, 0);
    traffic.schedule_coef(slot + 4, 0, 1'b0, 2, 1, 0, 0, 32767);
    traffic.schedule_coef(slot + 6, 0, 1'b0, 3, 1, 0, 0, -32768);
    traffic.schedule_packet(origin + 20 * BLOCK + 10, header(TYPE_PAGE, 0, 1'b1, 0, 1, 1));

    run_to(origin + 16 * BLOCK + LATENCY + 2);
    bench_report::note($sformatf("%0d outputs clipped high and %0d low", model.clip_high, model.clip_low));
    if (model.clip_high < 10 || model.clip_low < 10) bench_report::error("too few clipped outputs in one direction");

    run_to(origin + 20 * BLOCK - 1);
    traffic.elem_mode = ELEM_TONE;
    traffic.tone_bin = 0;
    traffic.tone_amplitude = 32767;
    traffic.up_mode = UP_INVALID;
    run_to(origin + 27 * BLOCK + LATENCY + 2);
    bench_report::note("full-scale DC through coefficients of +-2 done");
  endtask

  // --------------------------------------------------------------------
  // Main

  initial begin
    string mode;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("mode=%s", mode)) mode = "";
    bench_report::test = test_name;
    random = new(seed);
    traffic = new(random);
    model = new();
    bench_report::note($sformatf("seed %0d", seed));
    power_up();

    case (test_name)
      "workload": test_stream(1'b0);
      "mode_n": test_stream(1'b1);
      "switch": test_switch();
      "packets": test_packets();
      "coef_collision": test_coef_collision();
      "reset_p": test_resets(1'b1, 1'b0, mode != "w");
      "reset_s": test_resets(1'b0, 1'b1, mode != "w");
      "reset_both": test_resets(1'b1, 1'b1, mode == "n");
      "saturation": test_saturation(mode == "n");
      default: bench_report::error({"unknown test ", test_name});
    endcase

    bench_report::note($sformatf("%0d beam samples checked in %0d blocks (%0d with unknown coefficients), largest error %0.2f LSB",
                                 model.beam_checks, model.blocks_known, model.blocks_unknown, model.largest_error));
    if (bench_report::errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %s (%0d errors)", bench_report::first, bench_report::errors);
    $finish;
  end

endmodule
