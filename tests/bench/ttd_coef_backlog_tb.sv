// Coefficient writes queued behind a mux handover
`timescale 1ns/1ps

module ttd_coef_backlog_tb;
  import ttd_tb_pkg::*;

  localparam int UNIT = 16384;
  localparam int PULSE = 6000;
  localparam int BURST = 24;
  localparam int FIRST_READ = 16;
  localparam int BURST_LEAD = 36;
  localparam int HOLD_CYCLES = 128;
  localparam int BLOCK_CYCLES = BLOCK * 9 / 4;

  typedef logic [31:0] beam_block [BLOCK];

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
  real pclk_period = 7.5;
  real sclk_half = 5.625;
  int seed = 1;
  int shifts = 3 * BLOCK_CYCLES;
  int slip = 1;
  int raise_after = 2;
  int edge_count = 0;
  int strobe_phase = 20;
  logic [31:0] packet_at[int];
  slot_outputs outputs = '0;
  random_source random;

  // Step every sample clock: read this edge, then drive the next slot
  always @(posedge sclk) begin
    int s;
    int position;
    edge_count = edge_count + 1;
    #0.8;
    outputs = {casc_out_data, casc_out_valid, casc_out_pkt, casc_out_blk};

    // One pulse on every element in the first slot of each block, a zero upstream sum
    s = edge_count + 1;
    position = ((s - strobe_phase) % BLOCK + BLOCK) % BLOCK;
    in = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      in.elem_i[c] = position == 0 ? 16'(PULSE) : 16'd0;
      in.elem_valid[c] = 1'b1;
    end
    in.valid = 1'b1;
    in.blk = s >= strobe_phase && position == 0;
    if (packet_at.exists(s)) begin
      in.data = packet_at[s];
      in.pkt = 1'b1;
      packet_at.delete(s);
    end
  end

  // --------------------------------------------------------------------
  // Steps

  // Wait for an edge and for its outputs
  task automatic wait_edge();
    @(posedge sclk);
    #1.0;
  endtask

  task automatic run_to(int slot);
    while (edge_count < slot) wait_edge();
  endtask

  function automatic int next_strobe(int slot);
    return slot + ((strobe_phase - slot) % BLOCK + BLOCK) % BLOCK;
  endfunction

  function automatic void schedule_coef(int slot, int bin, logic [31:0] value);
    if (slot <= edge_count + 1 || packet_at.exists(slot) || packet_at.exists(slot + 1))
      bench_report::error($sformatf("no room for a coefficient write in slot %0d", slot));
    packet_at[slot] = header(TYPE_COEF, 0, 1'b1, 0, 0, bin);
    packet_at[slot + 1] = value;
  endfunction

  task automatic set_sclk(bit slow);
    sclk_half = (slow ? 1.125 : 0.75) * pclk_period;
  endtask

  // Start pclk_w at the grade's period, pclk_n at 1.5 times it and sclk at its mode W rate
  task automatic start_clocks();
    real start_w;
    real start_n;
    real start_s;
    start_w = pclk_period * random.range(0, 999) / 1000.0;
    start_n = 1.5 * pclk_period * random.range(0, 999) / 1000.0;
    start_s = 1.5 * pclk_period * random.range(0, 999) / 1000.0;
    set_sclk(1'b0);
    fork
      begin
        #(start_w);
        forever begin
          pclk_w = ~pclk_w;
          #(pclk_period / 2.0);
        end
      end
      begin
        #(start_n);
        forever begin
          pclk_n = ~pclk_n;
          #(0.75 * pclk_period);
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

  // Take the next block of beam words that casc_out_blk marks
  task automatic capture_block(string name, output beam_block words);
    int waited;
    waited = 0;
    do begin
      wait_edge();
      waited++;
    end while (outputs.blk !== 1'b1 && waited <= BLOCK);
    if (outputs.blk !== 1'b1) bench_report::error($sformatf("%s: no casc_out_blk in %0d slots", name, BLOCK));
    for (int n = 0; n < BLOCK; n++) begin
      if (n > 0) wait_edge();
      if (outputs.valid !== 1'b1 || outputs.pkt !== 1'b0 || $isunknown(outputs.data))
        bench_report::error($sformatf("%s: word %0d of the block is %h, valid %b, packet %b", name, n, outputs.data,
                                      outputs.valid, outputs.pkt));
      words[n] = outputs.data;
    end
  endtask

  function automatic int differences(beam_block got, beam_block want, output int first);
    int count;
    count = 0;
    first = -1;
    for (int n = 0; n < BLOCK; n++) begin
      if (got[n] !== want[n]) begin
        if (first < 0) first = n;
        count++;
      end
    end
    return count;
  endfunction

  // Capture two blocks, which must agree, and compare them with an expected beam
  task automatic check_beam(string name, bit compare, beam_block want, output beam_block got);
    beam_block second;
    int count;
    int first;
    capture_block(name, got);
    capture_block(name, second);
    count = differences(second, got, first);
    if (count > 0)
      bench_report::error($sformatf("%s: %0d words differ between two blocks, first at word %0d", name, count, first));
    if (compare) begin
      count = differences(got, want, first);
      if (count > 0)
        bench_report::error($sformatf("%s: %0d words differ from the reference, word %0d is I %0d, Q %0d against I %0d, Q %0d",
                                      name, count, first, signed16(got[first][31:16]), signed16(got[first][15:0]),
                                      signed16(want[first][31:16]), signed16(want[first][15:0])));
    end
  endtask

  // Bins of the burst, every other read of a frame in read order
  function automatic int burst_bin(int index);
    return bit_reverse((FIRST_READ + 2 * index) % FFT_SIZE);
  endfunction

  // Write the burst's bins at the pace of the packet stream, and let the beam settle
  task automatic load_burst_bins(logic [31:0] value);
    int start;
    start = edge_count + 4;
    for (int i = 0; i < BURST; i++) schedule_coef(start + 2 * i, burst_bin(i), value);
    run_to(start + 2 * BURST + LATENCY + 2 * BLOCK);
  endtask

  // Move the mux towards pclk_n and reverse it as its hold count completes
  // sclk is lowered at a block start, and mode_sel rises shift pclk_w cycles
  // later, which moves the pause of the root across the frame a cycle at a
  // time. The burst runs across the pause, which leaves a backlog of
  // coefficient requests.
  // sclk is raised two slots after mode_sel falls. Raised in the next slot, it
  // can leave an output margin under the one at which output_overrun fires,
  // which the specification lists as open (section Release 3.0).
  // A block lasts BLOCK_CYCLES pclk_w cycles, a whole number of pclk_n cycles,
  // so each sweep over a block meets the burst's reads at the same pclk_n phase.
  // A reversed handover leaves three queued requests at one of the three phases
  // only, so the burst moves one write later in each sweep to try them all.
  task automatic trial(int shift, logic [31:0] value);
    int lower;
    int rise;
    int first_slot;
    int last;

    lower = next_strobe(edge_count + BLOCK);
    rise = lower + 2 + shift * 4 / 9;
    first_slot = rise + BURST_LEAD + 2 * (shift / BLOCK_CYCLES % 3);
    for (int i = 0; i < BURST; i++) schedule_coef(first_slot + 2 * i, burst_bin(i), value);
    last = first_slot + 2 * BURST;

    run_to(lower);
    set_sclk(1'b1);
    run_to(lower + 2);
    repeat (shift + 1) @(posedge pclk_w);
    #(0.4 * pclk_period);
    mode_sel = 1'b1;
    repeat (HOLD_CYCLES + slip) @(posedge pclk_w);
    #(0.4 * pclk_period);
    mode_sel = 1'b0;
    repeat (raise_after) wait_edge();
    set_sclk(1'b0);
    if (edge_count >= last)
      bench_report::error($sformatf("shift %0d: the burst ended before mode_sel fell", shift));

    run_to(last + LATENCY + 2 * BLOCK);
  endtask

  // --------------------------------------------------------------------
  // Main

  initial begin
    beam_block unit_beam;
    beam_block changed_beam;
    beam_block got;
    logic [31:0] unit_value;
    logic [31:0] changed_value;
    int first;
    real watchdog;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("shifts=%d", shifts)) shifts = 3 * BLOCK_CYCLES;
    if (!$value$plusargs("slip=%d", slip)) slip = 1;
    if (!$value$plusargs("raise_after=%d", raise_after)) raise_after = 2;
    if (!$value$plusargs("period_ns=%f", pclk_period)) pclk_period = 7.5;
    bench_report::test = "coef_backlog";
    random = new(seed);
    bench_report::note($sformatf("seed %0d, pclk_w %0.3f ns, %0d shifts, mode_sel falls %0d pclk_w cycles after the hold, sclk raised %0d slots later",
                                 seed, pclk_period, shifts, slip, raise_after));

    // Stop a run that hangs
    watchdog = (12 + shifts * 14) * BLOCK * 2.25 * pclk_period;
    fork
      begin
        #(watchdog);
        $display("BENCH FAIL: watchdog expired at %0.1f ns", $realtime);
        $finish;
      end
    join_none

    // Lower both resets under test_mode, then start the clocks
    #1.0;
    prst_n = 1'b0;
    srst_n = 1'b0;
    #1.0;
    test_mode = 1'b0;
    start_clocks();
    #300.0;
    wait_edge();
    #(1.5 * pclk_period * random.range(0, 999) / 1000.0);
    prst_n = 1'b1;
    srst_n = 1'b1;
    bench_report::note("resets released");

    // Unit coefficients on page 0 of every channel once framing runs
    unit_value = pack_iq(UNIT, 0);
    changed_value = pack_iq(-UNIT, 0);
    run_to(next_strobe(edge_count + BLOCK) + 2);
    for (int bin = 0; bin < FFT_SIZE; bin++) schedule_coef(edge_count + 2 + 2 * bin, bin, unit_value);
    run_to(edge_count + 2 * FFT_SIZE + LATENCY + 2 * BLOCK);
    check_beam("unit page", 1'b0, unit_beam, unit_beam);

    // Negate the burst's bins without a backlog
    load_burst_bins(changed_value);
    check_beam("burst bins negated", 1'b0, changed_beam, changed_beam);
    if (differences(changed_beam, unit_beam, first) == 0)
      bench_report::error("negating the burst's bins leaves the beam as it was");

    // Every shift of the handover over two frame periods, the burst's bins alternately unit and negated
    for (int shift = 0; shift < shifts; shift++) begin
      if (shift % 2 == 0) begin
        trial(shift, unit_value);
        check_beam($sformatf("shift %0d, unit", shift), 1'b1, unit_beam, got);
      end else begin
        trial(shift, changed_value);
        check_beam($sformatf("shift %0d, negated", shift), 1'b1, changed_beam, got);
      end
      if (shift % 27 == 26) bench_report::note($sformatf("handovers at shifts 0 to %0d checked", shift));
    end

    if (bench_report::errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %s (%0d errors)", bench_report::first, bench_report::errors);
    $finish;
  end

endmodule
