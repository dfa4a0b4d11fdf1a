// Processing clear against the processing root

// process_clear_n clears the root-clocked reset synchronizers from pclk_w, and timing
// analysis sees a removal check against the same edge. The check does not apply because
// the root is stopped whenever the clear changes, which this monitor asserts: at every
// change, no rising edge of the root at that time or less than one pclk_w period before
// or after it. A root edge exactly one period away is allowed, because in a zero-delay run
// a prst_n fall on a pclk_w edge lets that edge through the mux and into the clear stages.
module ttd_clear_monitor (
  input logic pclk_w,
  input logic pclk_root,
  input logic process_clear_n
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

  // Check each later root edge against the last change
  always @(posedge pclk_root) begin
    last_root = $realtime;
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
    #(MARGIN / 10.0);
    if (!$isunknown(process_clear_n) && !$isunknown(previous) && process_clear_n !== previous) begin
      changes++;
      last_change = edge_time;
      if (edge_time - last_root < nearest) nearest = edge_time - last_root;
      if (edge_time - last_root < window())
        violation($sformatf("process_clear_n changes to %b at %0.3f ns, %0.3f ns after a processing root edge",
                            process_clear_n, edge_time, edge_time - last_root));
    end
    previous = process_clear_n;
  end

  // Give the figures, and fail when the clear never changed
  function automatic void summary();
    if (changes == 0) begin
      bench_report::error("clear monitor: process_clear_n never changed, nothing was checked");
      return;
    end
    bench_report::note($sformatf("clear monitor: %0d changes of process_clear_n, nearest processing root edge %0.3f ns away, window %0.3f ns, %0d violations",
                                 changes, nearest, window(), violations));
  endfunction
endmodule

bind ttd_clocking ttd_clear_monitor u_clear_monitor (
  .pclk_w          (pclk_w),
  .pclk_root       (pclk_root),
  .process_clear_n (process_clear_n)
);
