// Clock roots and reset synchronizers
module ttd_clocking (
  input  logic pclk_w,
  input  logic pclk_n,
  input  logic sclk,
  input  logic tck,
  input  logic mode_sel,
  input  logic test_mode,
  input  logic prst_n,
  input  logic srst_n,
  output logic pclk_root,
  output logic sclk_root,
  output logic sample_rst_n,
  output logic sample_cross_rst_n,
  output logic process_cross_rst_n,
  output logic beam_rst_n
);

  logic       pclk_mux;
  logic [1:0] root_stop;
  logic       root_stopped;
  logic       process_clear;
  logic       process_clear_n;
  logic       cross_hold;
  logic       sample_cross_seen;
  logic       sample_cross_clear_n;
  logic       sample_cross_hold_n;

  // Stop the processing root, then clear its domain
  // Either reset passes two pclk_w stages and asks the clock mux to stop. The
  // mux closes each gate on its own clock and reports root_stopped once both
  // are closed. The processing domain is cleared at the next pclk_w edge, when
  // an edge that passed a gate just before it has reached every sink, the
  // coefficient SRAMs too. A stop that has begun always ends in the clear.
  // pclk_w runs in both modes. These registers sit ahead of the test muxes and
  // have no reset, and a start from all ones is a stop with the clear asserted.
  always_ff @(posedge pclk_w) begin
    root_stop     <= {root_stop[0], !(prst_n && sample_rst_n)};
    process_clear <= root_stopped;
  end

  // Hold the clear inactive during scan test, as the synchronizers hold their outputs
  assign process_clear_n = !process_clear || test_mode;

  // Select the processing clock
  ttd_clock_mux u_pclk_mux (
    .clk_w        (pclk_w),
    .clk_n        (pclk_n),
    .stop_request (root_stop[1]),
    .select       (mode_sel),
    .stopped      (root_stopped),
    .clk_out      (pclk_mux)
  );

  // Put the test clock on both roots
  ttd_test_clock_mux u_pclk_test_mux (
    .clk_functional (pclk_mux),
    .clk_test       (tck),
    .test_mode      (test_mode),
    .clk_out        (pclk_root)
  );

  ttd_test_clock_mux u_sclk_test_mux (
    .clk_functional (sclk),
    .clk_test       (tck),
    .test_mode      (test_mode),
    .clk_out        (sclk_root)
  );

  // Release each reset in its own domain
  ttd_reset_sync u_sample_reset (
    .clk         (sclk_root),
    .async_rst_n (srst_n),
    .sync_rst_n  (1'b1),
    .test_mode   (test_mode),
    .rst_n       (sample_rst_n)
  );

  // Hold both sides of every crossing while either reset is asserted
  // The processing crossing reset is the processing domain's reset too. It is
  // asserted by the clear alone, while the root is stopped, and released
  // through two edges of the root once the mux runs again.
  ttd_reset_sync u_process_cross_reset (
    .clk         (pclk_root),
    .async_rst_n (process_clear_n),
    .sync_rst_n  (1'b1),
    .test_mode   (test_mode),
    .rst_n       (process_cross_rst_n)
  );

  // Clear the sample side of the crossings once the processing side is cleared
  // The processing clear asserts only while the root is stopped. After srst_n
  // it clears the sample side at once, since the sample domain is in reset.
  // After prst_n alone it clears it through two sclk stages, since the sample
  // domain runs on. cross_hold keeps that request from the first cycle of the
  // clear until the sample side is seen in reset on pclk_w, so the sample side
  // is cleared even when prst_n rises before the stop has ended. The sample
  // side is released two sclk edges after the sample reset and prst_n are both
  // high and cross_hold is clear.
  always_ff @(posedge pclk_w) begin
    cross_hold <= (root_stopped && !process_clear) || (cross_hold && sample_cross_seen);
  end

  ttd_sync #(
    .WIDTH (1)
  ) u_sample_cross_sync (
    .clk   (pclk_w),
    .rst_n (1'b1),
    .d     (sample_cross_rst_n),
    .q     (sample_cross_seen)
  );

  assign sample_cross_clear_n = process_clear_n || sample_rst_n;
  assign sample_cross_hold_n  = !cross_hold && (prst_n || process_clear_n);

  ttd_reset_sync u_sample_cross_reset (
    .clk         (sclk_root),
    .async_rst_n (sample_cross_clear_n),
    .sync_rst_n  (sample_cross_hold_n),
    .test_mode   (test_mode),
    .rst_n       (sample_cross_rst_n)
  );

  // Turn the beam off two sclk edges after prst_n falls, and at once on srst_n
  // The beam stays off until the sample side has been cleared.
  ttd_reset_sync u_beam_reset (
    .clk         (sclk_root),
    .async_rst_n (sample_rst_n),
    .sync_rst_n  (prst_n && !cross_hold),
    .test_mode   (test_mode),
    .rst_n       (beam_rst_n)
  );

endmodule
