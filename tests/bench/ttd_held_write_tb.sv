// Held coefficient writes at a processing reset
`timescale 1ns/1ps

module ttd_held_write_tb;
  import ttd_tb_pkg::*;

  localparam int UNIT = 16384;
  localparam int ELEMENT_DC = 2000;
  localparam int TRAIN = 24;
  localparam int OFFSETS = 72;
  localparam int PHASES = 6;
  localparam int RESET_WRITE = 16;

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
  int seed = 1;
  int edge_count = 0;
  int strobe_phase = 20;
  logic [31:0] packet_at[int];
  random_source random;

  // Beam capture
  bit capture_on = 1'b0;
  int captured = 0;
  int capture_errors = 0;
  logic [31:0] capture_value = '0;
  logic [31:0] reference = '0;

  // Watchdog, long enough for every trial at the slowest grade
  initial begin
    #(2.5e6);
    $display("BENCH FAIL: watchdog expired at %0.1f ns", $realtime);
    $finish;
  end

  // Step every sample clock: read this edge, then drive the next slot
  always @(posedge sclk) begin
    int s;
    edge_count = edge_count + 1;
    #0.8;
    if (capture_on && casc_out_valid && !casc_out_pkt) begin
      if (captured == 0) capture_value = casc_out_data;
      else if (casc_out_data !== capture_value) capture_errors++;
      captured++;
    end

    // Equal DC on every element, a zero upstream sum, strobes every block
    s = edge_count + 1;
    in = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      in.elem_i[c] = 16'(ELEMENT_DC);
      in.elem_valid[c] = 1'b1;
    end
    in.valid = 1'b1;
    in.blk = s >= strobe_phase && (s - strobe_phase) % BLOCK == 0;
    if (packet_at.exists(s)) begin
      in.data = packet_at[s];
      in.pkt = 1'b1;
      packet_at.delete(s);
    end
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

  function automatic int next_strobe(int slot);
    return slot + ((strobe_phase - slot) % BLOCK + BLOCK) % BLOCK;
  endfunction

  function automatic void schedule_coef(int slot, int bin);
    if (packet_at.exists(slot) || packet_at.exists(slot + 1))
      bench_report::error($sformatf("two packet words for slot %0d", slot));
    packet_at[slot] = header(TYPE_COEF, 0, 1'b1, 0, 0, bin);
    packet_at[slot + 1] = pack_iq(UNIT, 0);
  endfunction

  // Start pclk_w at the grade's period, and pclk_n and sclk at 1.5 times it
  task automatic start_clocks();
    real start_w;
    real start_n;
    real start_s;
    start_w = pclk_period * random.range(0, 999) / 1000.0;
    start_n = 1.5 * pclk_period * random.range(0, 999) / 1000.0;
    start_s = 1.5 * pclk_period * random.range(0, 999) / 1000.0;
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
          sclk = ~sclk;
          #(0.75 * pclk_period);
        end
      end
    join_none
  endtask

  // Collect the beam over two blocks, which must hold one value
  task automatic capture_beam(string name, output logic [31:0] value);
    captured = 0;
    capture_errors = 0;
    capture_on = 1'b1;
    run_to(edge_count + 2 * BLOCK);
    capture_on = 1'b0;
    value = capture_value;
    bench_report::note($sformatf("%s beam: %0d samples, I %0d, Q %0d", name, captured,
                                 signed16(value[31:16]), signed16(value[15:0])));
    if (captured < BLOCK) bench_report::error($sformatf("%s beam: %0d samples in two blocks", name, captured));
    if (capture_errors > 0) bench_report::error($sformatf("%s beam: %0d samples differ from the first", name, capture_errors));
  endtask

  // A train of writes to page 0 that follows the read order of the frame,
  // then a processing reset of minimum length while the train is in flight.
  // Offset d puts write j on read cycle d + 3j of the 72-cycle frame period,
  // whose 64 reads take bins 56 to 63 and 0 to 55 in output order. Bin 0 is
  // never written here, so that a lost reset which clears it stays visible.
  task automatic trial(int offset, int phase);
    int start;
    int cycle;
    int bin;

    start = next_strobe(edge_count + 4);
    for (int j = 0; j < TRAIN; j++) begin
      cycle = (offset + 3 * j) % OFFSETS;
      bin = cycle < FFT_SIZE ? bit_reverse((cycle + 56) % FFT_SIZE) : 1;
      if (bin == 0) bin = 1;
      schedule_coef(start + 2 * j, bin);
    end

    // Drop prst_n in steps of half a pclk_w cycle after the data word of one write
    run_to(start + 2 * RESET_WRITE + 1);
    #(pclk_period * phase / 2.0);
    prst_n = 1'b0;
    #135.0;
    prst_n = 1'b1;

    // Framing starts again at the next strobe
    run_to(next_strobe(edge_count + 2 * BLOCK));
  endtask

  // --------------------------------------------------------------------
  // Main

  initial begin
    int trials;
    logic [31:0] after;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", pclk_period)) pclk_period = 7.5;
    bench_report::test = "held_write";
    random = new(seed);
    bench_report::note($sformatf("seed %0d, pclk_w %0.3f ns, sclk %0.3f ns", seed, pclk_period, 1.5 * pclk_period));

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
    run_to(next_strobe(edge_count + BLOCK) + 2);
    for (int bin = 0; bin < FFT_SIZE; bin++) schedule_coef(edge_count + 2 + 2 * bin, bin);
    run_to(edge_count + 2 * FFT_SIZE + LATENCY + 2 * BLOCK);
    capture_beam("reference", reference);
    if (reference == '0) bench_report::error("reference beam is zero");

    // Every read offset, each with the reset stepped over three pclk_w cycles
    trials = 0;
    for (int offset = 0; offset < OFFSETS; offset++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        trial(offset, phase);
        trials++;
      end
      if (offset % 12 == 11) bench_report::note($sformatf("%0d processing resets, read offsets 0 to %0d", trials, offset));
    end

    // Writes of unit values leave page 0 as it was, whether they landed or not
    run_to(edge_count + LATENCY + 2 * BLOCK);
    capture_beam("after resets", after);
    if (after !== reference)
      bench_report::error($sformatf("beam after %0d resets is I %0d, Q %0d, against I %0d, Q %0d before", trials,
                                    signed16(after[31:16]), signed16(after[15:0]), signed16(reference[31:16]),
                                    signed16(reference[15:0])));

    if (bench_report::errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %s (%0d errors)", bench_report::first, bench_report::errors);
    $finish;
  end

endmodule
