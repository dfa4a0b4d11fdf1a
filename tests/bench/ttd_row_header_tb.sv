// Row headers of release 4.1
`timescale 1ns/1ps

module ttd_row_header_tb;
  import ttd_tb_pkg::*;

  localparam int RESET_BIT = 167;
  localparam real RESET_MIN_NS = 135.0;
  localparam real LINK_NS = 1.0;

  // A tile netlist upstream keeps its scan inputs low throughout
`ifdef UPSTREAM_NETLIST
  localparam bit SCAN_HELD = 1'b1;
`else
  localparam bit SCAN_HELD = 1'b0;
`endif

  // Clocks, resets and test pins
  logic pclk_w = 1'b0;
  logic pclk_n = 1'b0;
  logic downstream_pclk_w = 1'b0;
  logic downstream_pclk_n = 1'b0;
  logic sclk = 1'b0;
  logic downstream_on = 1'b0;
  wire downstream_sclk = sclk & downstream_on;
  logic tck = 1'b0;
  logic mode_sel = 1'b0;
  logic prst_n = 1'b1;
  logic downstream_prst_n = 1'b1;
  logic srst_n = 1'b1;
  logic test_mode = !SCAN_HELD;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;
  wire [19:0] downstream_scan_out;

  // Tile A, the upstream tile
  slot_inputs in = '0;
  wire [31:0] casc_out_data;
  wire casc_out_valid;
  wire casc_out_pkt;
  wire casc_out_blk;

`ifdef UPSTREAM_NETLIST
  ttd_tile_netlist dut (
`else
  ttd_tile dut (
`endif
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

  // Tile B, whose cascade input is tile A's output through a short link. Its clocks run in the
  // series case alone, to keep the other runs short.
  slot_inputs downstream_in = '0;
  wire [34:0] link;
  wire [31:0] downstream_out_data;
  wire downstream_out_valid;
  wire downstream_out_pkt;
  wire downstream_out_blk;

  assign #(LINK_NS) link = {casc_out_data, casc_out_valid, casc_out_pkt, casc_out_blk};

  ttd_tile downstream (
    .elem0_i(downstream_in.elem_i[0]),
    .elem1_i(downstream_in.elem_i[1]),
    .elem2_i(downstream_in.elem_i[2]),
    .elem3_i(downstream_in.elem_i[3]),
    .elem0_q(downstream_in.elem_q[0]),
    .elem1_q(downstream_in.elem_q[1]),
    .elem2_q(downstream_in.elem_q[2]),
    .elem3_q(downstream_in.elem_q[3]),
    .elem0_valid(downstream_in.elem_valid[0]),
    .elem1_valid(downstream_in.elem_valid[1]),
    .elem2_valid(downstream_in.elem_valid[2]),
    .elem3_valid(downstream_in.elem_valid[3]),
    .casc_in_data(link[34:3]),
    .casc_in_valid(link[2]),
    .casc_in_pkt(link[1]),
    .casc_in_blk(link[0]),
    .casc_out_data(downstream_out_data),
    .casc_out_valid(downstream_out_valid),
    .casc_out_pkt(downstream_out_pkt),
    .casc_out_blk(downstream_out_blk),
    .pclk_w(downstream_pclk_w),
    .pclk_n(downstream_pclk_n),
    .sclk(downstream_sclk),
    .tck(tck),
    .mode_sel(mode_sel),
    .prst_n(downstream_prst_n),
    .srst_n(srst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(downstream_scan_out)
  );

  // Run state
  string case_name = "row_headers";
  int seed = 1;
  real pclk_period = 7.5;
  real sclk_period = 11.25;
  real watchdog_ns = 20000.0;
  int edge_count = 0;
  random_source random;

  // Replays of tile A and tile B, each from its own first slot
  vector_case upstream_case = null;
  vector_case downstream_case = null;
  int upstream_base = 0;
  int downstream_base = 0;
  bit reset_line = 1'b0;
  real reset_fall = 0.0;
  int resets = 0;

  // Watchdog
  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        $display("BENCH FAIL: watchdog expired at %0.1f ns in case %s", $realtime, case_name);
        $error("watchdog expired");
        $finish;
      end
    end
  end

  // Step every sample clock: check this edge, then drive the next slot
  always @(posedge sclk) begin
    int line;
    edge_count = edge_count + 1;
    #0.8;
    if (upstream_case != null) begin
      line = edge_count + 1 - upstream_base;
      upstream_case.check(edge_count - upstream_base - LATENCY,
                          {casc_out_data, casc_out_valid, casc_out_pkt, casc_out_blk});
      in = upstream_case.compose(line);
      follow_reset(line);
    end
    if (downstream_case != null) begin
      downstream_case.check(edge_count - downstream_base - LATENCY,
                            {downstream_out_data, downstream_out_valid, downstream_out_pkt, downstream_out_blk});
      downstream_in = downstream_case.compose(edge_count + 1 - downstream_base);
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

  function automatic real random_phase(real period);
    return period * random.range(0, 999) / 1000.0;
  endfunction

  // A point in the current slot, after the inputs have been driven and before the next edge
  function automatic real slot_delay();
    return 0.2 + (sclk_period - 1.5) * random.range(0, 999) / 1000.0;
  endfunction

  // Lower or raise tile A's processing reset in the slot before the line whose bit 167 changes.
  // A case whose reset comes out shorter than the minimum at this clock is an error.
  function automatic void follow_reset(int line);
    bit wanted;
    real delay;
    if (line < 0 || line >= upstream_case.stim.size()) return;
    wanted = upstream_case.stim[line][RESET_BIT];
    if (wanted == reset_line) return;
    reset_line = wanted;
    delay = slot_delay();
    if (wanted) begin
      resets++;
      fork
        begin
          #(delay);
          prst_n = 1'b0;
          reset_fall = $realtime;
          bench_report::note($sformatf("prst_n low before line %0d", line));
        end
      join_none
    end else begin
      fork
        begin
          #(delay);
          if ($realtime - reset_fall < RESET_MIN_NS)
            bench_report::error($sformatf("prst_n would be low for only %0.1f ns", $realtime - reset_fall));
          prst_n = 1'b1;
          bench_report::note($sformatf("prst_n high before line %0d, after %0.1f ns", line, $realtime - reset_fall));
        end
      join_none
    end
  endfunction

  // Start pclk_w at the period, pclk_n at 1.5 times it, and sclk at 1.5 times it in mode W
  // and 2.25 times it in mode N, each tile's processing clocks at their own phase
  task automatic start_clocks();
    real start_w;
    real start_n;
    real start_s;
    real downstream_start_w;
    real downstream_start_n;
    start_w = random_phase(pclk_period);
    start_n = random_phase(1.5 * pclk_period);
    start_s = random_phase(sclk_period);
    downstream_start_w = random_phase(pclk_period);
    downstream_start_n = random_phase(1.5 * pclk_period);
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
        #(downstream_start_w);
        forever begin
          downstream_pclk_w = ~downstream_pclk_w & downstream_on;
          #(pclk_period / 2.0);
        end
      end
      begin
        #(downstream_start_n);
        forever begin
          downstream_pclk_n = ~downstream_pclk_n & downstream_on;
          #(0.75 * pclk_period);
        end
      end
      begin
        #(start_s);
        forever begin
          sclk = ~sclk;
          #(sclk_period / 2.0);
        end
      end
    join_none
  endtask

  // Lower every reset under test_mode before the clocks start, so that every synchronized reset
  // falls when test_mode drops. A two-state simulator clears a flip-flop only on a falling reset
  // or on a clock edge in reset.
  task automatic power_up();
    #1.0;
    prst_n = 1'b0;
    downstream_prst_n = 1'b0;
    srst_n = 1'b0;
    #1.0;
    test_mode = 1'b0;
    start_clocks();
    #400.0;
    wait_edge();
    #(slot_delay());
    prst_n = 1'b1;
    downstream_prst_n = 1'b1;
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

  function automatic int compared(vector_case vectors);
    return vectors == null ? 0 : vectors.expected.size();
  endfunction

  // Every line of a replay must have been compared
  function automatic void close(vector_case vectors, string tile);
    if (vectors == null) return;
    bench_report::note($sformatf("%s on tile %s: %0d slots compared, %0d mismatches", vectors.name, tile,
                                 vectors.checked, vectors.mismatches));
    if (vectors.checked != vectors.expected.size())
      bench_report::error($sformatf("%s on tile %s: %0d of %0d slots compared", vectors.name, tile, vectors.checked,
                                    vectors.expected.size()));
  endfunction

  // --------------------------------------------------------------------
  // Runs

  // One tile, or two in series for row_series
  task automatic replay(string name);
    int lines;
    int last;

    if (name == "row_series") begin
      upstream_case = load("row_series_a");
      downstream_case = load("row_series_b");
    end else begin
      upstream_case = load(name);
    end
    if (upstream_case == null || (name == "row_series" && downstream_case == null)) return;
    lines = compared(upstream_case);
    if (downstream_case != null && compared(downstream_case) != lines)
      bench_report::error("tile A and tile B cases differ in length");

    // Tile B takes line j one slot after tile A drives its output for line j
    upstream_base = edge_count + 40;
    downstream_base = upstream_base + LATENCY + 1;
    last = downstream_case != null ? downstream_base + lines + LATENCY + 1 : upstream_base + lines + LATENCY + 1;
    watchdog_ns = $realtime + (last - edge_count + 100) * sclk_period * 1.25;

    for (int block = 8; upstream_base + block * BLOCK < last; block += 8) begin
      run_to(upstream_base + block * BLOCK);
      bench_report::note($sformatf("slot %0d: %0d mismatches on tile A%s", block * BLOCK, upstream_case.mismatches,
                                   downstream_case == null ? "" :
                                   $sformatf(", %0d on tile B", downstream_case.mismatches)));
    end
    run_to(last);
    close(upstream_case, "A");
    close(downstream_case, "B");
    if (name == "row_reset" && resets != 1)
      bench_report::error($sformatf("row_reset: %0d processing resets, the case holds one", resets));
  endtask

  // --------------------------------------------------------------------
  // Main

  initial begin
    string mode;
    if (!$value$plusargs("case=%s", case_name)) case_name = "row_headers";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("mode=%s", mode)) mode = "w";
    if (!$value$plusargs("period_ns=%f", pclk_period)) pclk_period = 7.5;
    mode_sel = mode == "n";
    sclk_period = (mode_sel ? 2.25 : 1.5) * pclk_period;
    bench_report::test = case_name;
    downstream_on = case_name == "row_series";
    random = new(seed);
    bench_report::note($sformatf("seed %0d, mode %s, pclk_w %0.3f ns, sclk %0.3f ns", seed, mode_sel ? "N" : "W",
                                 pclk_period, sclk_period));

    if (case_name != "row_headers" && case_name != "row_reset" && case_name != "row_series") begin
      bench_report::error($sformatf("unknown case %s", case_name));
    end else begin
      power_up();
      replay(case_name);
    end

    if (bench_report::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s (%0d errors)", bench_report::first, bench_report::errors);
      $error("%0d errors", bench_report::errors);
    end
    $finish;
  end

endmodule
