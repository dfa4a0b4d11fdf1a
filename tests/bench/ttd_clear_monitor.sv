// Processing clear against the processing root

// process_clear_n clears the root-clocked reset synchronizers from pclk_w, and timing
// analysis sees a removal check against the same edge. The check does not apply because
// the root is stopped whenever the clear changes, which this monitor asserts: at every
// change, no rising edge of the root at that time or less than one pclk_w period before
// or after it. A root edge exactly one period later is allowed, because the clear is
// withdrawn at the pclk_w edge at which the mux opens its pclk_w gate.
// The monitor also counts the pclk_w edges from each reset's fall to the last root edge and
// to the clear, and from each release to the withdrawal of the clear and the first root edge.
// After every clear it checks that the sample side of the crossings and the beam are put into
// reset, also when the clear comes after the reset has risen again.
module ttd_clear_monitor (
  input logic pclk_w,
  input logic pclk_root,
  input logic sclk_root,
  input logic process_clear_n,
  input logic sample_cross_rst_n,
  input logic beam_rst_n,
  input logic prst_n,
  input logic srst_n,
  input logic sample_rst_n,
  input logic mode_sel,
  input logic test_mode
);
  import ttd_tb_pkg::*;

  localparam realtime MARGIN = 0.01;

  realtime nominal = 0.0;
  realtime period = 0.0;
  realtime last_w = -1.0;
  realtime last_root = -1.0e9;
  realtime last_change = -1.0e9;
  realtime nearest = 1.0e9;
  logic previous = 1'bx;
  int changes = 0;
  int violations = 0;
  string where;

  initial where = $sformatf("%m");

  initial begin
    real given;
    if ($value$plusargs("period_ns=%f", given)) nominal = given;
  end

  function automatic realtime window();
    return (period > 0.0 ? period : nominal) - MARGIN;
  endfunction

  function automatic void violation(string message);
    violations++;
    bench_report::error($sformatf("clear monitor in %s: %s", where, message));
  endfunction

  // Edges counted after each fall and release, by mode (0 W, 1 N)
  bit      fall_open = 1'b0;
  bit      release_open = 1'b0;
  bit      fall_mode;
  bit      release_mode;
  realtime event_time;
  realtime first_w = -1.0;
  realtime root_after = -1.0;
  int falls[2] = '{0, 0};
  int releases[2] = '{0, 0};
  int stop_low[2] = '{1000, 1000};
  int stop_high[2] = '{-1, -1};
  int clear_low[2] = '{1000, 1000};
  int clear_high[2] = '{-1, -1};
  int withdraw_low[2] = '{1000, 1000};
  int withdraw_high[2] = '{-1, -1};
  int start_low[2] = '{1000, 1000};
  int start_high[2] = '{-1, -1};
  int withdraw_edge;

  // Number of the pclk_w edge at or before a time, counting the first edge after the event as 1
  function automatic int edge_number(realtime at);
    if (first_w < 0.0 || at < first_w - MARGIN) return 0;
    return int'($floor((at - first_w) / (period > 0.0 ? period : nominal) + 0.001)) + 1;
  endfunction

  function automatic void widen(ref int low[2], ref int high[2], input bit mode, input int value);
    if (value < low[mode]) low[mode] = value;
    if (value > high[mode]) high[mode] = value;
  endfunction

  // Start counting at a fall of either reset, and at the release of the root's stop request
  wire resets_high = prst_n && srst_n;
  wire stop_released = prst_n && sample_rst_n;

  always @(negedge resets_high) begin
    if ((prst_n === 1'b0 || srst_n === 1'b0) && test_mode === 1'b0) begin
      fall_open = 1'b1;
      release_open = 1'b0;
      fall_mode = mode_sel === 1'b1;
      event_time = $realtime;
      first_w = -1.0;
      root_after = -1.0;
    end
  end

  always @(posedge stop_released) begin
    if (prst_n === 1'b1 && sample_rst_n === 1'b1 && test_mode === 1'b0 && !fall_open) begin
      release_open = 1'b1;
      release_mode = mode_sel === 1'b1;
      event_time = $realtime;
      first_w = -1.0;
      root_after = -1.0;
      withdraw_edge = -1;
    end
  end

  // Check each later root edge against the last change
  always @(posedge pclk_root) begin
    last_root = $realtime;
    if (fall_open) root_after = $realtime;
    if (release_open && withdraw_edge >= 0) begin
      releases[release_mode]++;
      widen(withdraw_low, withdraw_high, release_mode, withdraw_edge);
      widen(start_low, start_high, release_mode, edge_number($realtime));
      release_open = 1'b0;
    end
    if (changes > 0) begin
      if ($realtime - last_change < nearest) nearest = $realtime - last_change;
      if ($realtime - last_change < window())
        violation($sformatf("processing root rises %0.3f ns after process_clear_n changed at %0.3f ns",
                            $realtime - last_change, last_change));
    end
  end

  // Measure pclk_w, and check each change of the clear against the last root edge
  // The clear is sampled just after every pclk_w edge, which is the only clock that loads it.
  // Changes from or to an unknown value come only from the power-up step and are not counted.
  always @(posedge pclk_w) begin
    realtime edge_time;
    edge_time = $realtime;
    if (last_w >= 0.0) period = edge_time - last_w;
    last_w = edge_time;
    if ((fall_open || release_open) && first_w < 0.0 && edge_time > event_time) first_w = edge_time;
    #(MARGIN / 10.0);
    if (!$isunknown(process_clear_n) && !$isunknown(previous) && process_clear_n !== previous) begin
      changes++;
      last_change = edge_time;
      if (edge_time - last_root < nearest) nearest = edge_time - last_root;
      if (edge_time - last_root < window())
        violation($sformatf("process_clear_n changes to %b at %0.3f ns, %0.3f ns after a processing root edge",
                            process_clear_n, edge_time, edge_time - last_root));
      if (fall_open && !process_clear_n) begin
        falls[fall_mode]++;
        widen(stop_low, stop_high, fall_mode, edge_number(root_after));
        widen(clear_low, clear_high, fall_mode, edge_number(edge_time));
        fall_open = 1'b0;
      end
      if (release_open && process_clear_n) withdraw_edge = edge_number(edge_time);
    end
    previous = process_clear_n;
  end

  // Sample side of the crossings after each processing clear
  // Both resets must be asserted by the third sclk edge after the clear: two sclk stages, and
  // one more when the clear meets an edge. After a stop released early (interface, section
  // Resets) the clear comes with both resets high, and only the held request clears the sample side.
  localparam int SAMPLE_CLEAR_EDGES = 3;

  bit sample_open = 1'b0;
  bit cross_seen;
  bit beam_seen;
  bit clear_released;
  realtime clear_time;
  int sample_edges;
  int sample_clears = 0;
  int released_clears = 0;
  int sample_edges_high = -1;
  int sample_violations = 0;

  always @(negedge process_clear_n) begin
    if (test_mode === 1'b0) begin
      sample_open = 1'b1;
      sample_edges = 0;
      cross_seen = sample_cross_rst_n === 1'b0;
      beam_seen = beam_rst_n === 1'b0;
      clear_released = prst_n === 1'b1 && srst_n === 1'b1;
      clear_time = $realtime;
      if (clear_released) released_clears++;
    end
  end

  always @(negedge sample_cross_rst_n) if (sample_open) cross_seen = 1'b1;

  always @(negedge beam_rst_n) if (sample_open) beam_seen = 1'b1;

  always @(posedge sclk_root) begin
    if (sample_open) begin
      sample_edges++;
      #(MARGIN / 10.0);
      if (sample_open && cross_seen && beam_seen) begin
        sample_open = 1'b0;
        sample_clears++;
        if (sample_edges > sample_edges_high) sample_edges_high = sample_edges;
      end else if (sample_open && sample_edges >= SAMPLE_CLEAR_EDGES) begin
        sample_open = 1'b0;
        sample_violations++;
        violation($sformatf("sample side not cleared by sclk edge %0d after the processing clear at %0.3f ns%s: sample_cross_rst_n %0s asserted, beam_rst_n %0s asserted",
                            sample_edges, clear_time, clear_released ? " with both resets high" : "",
                            cross_seen ? "was" : "never", beam_seen ? "was" : "never"));
      end
    end
  end

  // Give the figures, and fail when the clear never changed
  function automatic void summary();
    if (changes == 0) begin
      bench_report::error("clear monitor: process_clear_n never changed, nothing was checked");
      return;
    end
    bench_report::note($sformatf("clear monitor: %0d changes of process_clear_n, nearest processing root edge %0.3f ns away, window %0.3f ns, %0d violations",
                                 changes, nearest, window(), violations));
    bench_report::note($sformatf("figure sample_clear: %0d clears put the sample side and the beam into reset by sclk edge %0d, %0d did not, %0d clears with both resets high",
                                 sample_clears, sample_edges_high, sample_violations, released_clears));
    for (int mode = 0; mode < 2; mode++) begin
      if (falls[mode] > 0)
        bench_report::note($sformatf("figure clear_after_fall mode %s: %0d falls, last root edge at pclk_w edge %0d to %0d, clear at edge %0d to %0d",
                                     mode ? "N" : "W", falls[mode], stop_low[mode], stop_high[mode], clear_low[mode],
                                     clear_high[mode]));
      if (releases[mode] > 0)
        bench_report::note($sformatf("figure clear_after_release mode %s: %0d releases, clear withdrawn at pclk_w edge %0d to %0d, first root edge at edge %0d to %0d",
                                     mode ? "N" : "W", releases[mode], withdraw_low[mode], withdraw_high[mode],
                                     start_low[mode], start_high[mode]));
    end
  endfunction
endmodule

bind ttd_clocking ttd_clear_monitor u_clear_monitor (
  .pclk_w             (pclk_w),
  .pclk_root          (pclk_root),
  .sclk_root          (sclk_root),
  .process_clear_n    (process_clear_n),
  .sample_cross_rst_n (sample_cross_rst_n),
  .beam_rst_n         (beam_rst_n),
  .prst_n             (prst_n),
  .srst_n             (srst_n),
  .sample_rst_n       (sample_rst_n),
  .mode_sel           (mode_sel),
  .test_mode          (test_mode)
);
