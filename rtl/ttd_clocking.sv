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
  output logic process_cross_rst_n
);

  logic       pclk_mux;
  logic       mux_rst_n;
  logic [1:0] root_stop;
  logic [1:0] process_clear;
  logic       process_clear_n;
  logic       sample_cross_clear_n;

  // Stop the processing root, then clear its domain
  // prst_n closes both gates of the mux at once, and srst_n two pclk_w edges
  // after its fall. The processing domain is cleared two pclk_w edges after
  // the stop, when an edge that passed a mux gate just before it has reached
  // every sink, the coefficient SRAMs too. pclk_w runs in both modes. These
  // registers sit ahead of the test muxes and have no reset.
  always_ff @(posedge pclk_w) begin
    root_stop     <= {root_stop[0], prst_n && sample_rst_n};
    process_clear <= {process_clear[0], prst_n && root_stop[1]};
  end

  // Hold both clears inactive during scan test, as the synchronizers hold their outputs
  assign mux_rst_n = (prst_n && root_stop[1]) || test_mode;
  assign process_clear_n = process_clear[1] || test_mode;

  // Select the processing clock
  ttd_clock_mux u_pclk_mux (
    .clk_w   (pclk_w),
    .clk_n   (pclk_n),
    .rst_n   (mux_rst_n),
    .select  (mode_sel),
    .clk_out (pclk_mux)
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

  // Clear the sample side of the crossings once the processing side is stopped
  // After prst_n alone the sample side follows prst_n through two sclk stages,
  // since the sample domain runs on. After srst_n it is cleared at once once the
  // processing crossing reset is asserted, and with both resets at once, so no
  // sample register that the processing side reads is cleared while that side
  // runs. It is released two sclk edges after the sample reset and prst_n.
  assign sample_cross_clear_n = (process_cross_rst_n || sample_rst_n) && (prst_n || srst_n);

  ttd_reset_sync u_sample_cross_reset (
    .clk         (sclk_root),
    .async_rst_n (sample_cross_clear_n),
    .sync_rst_n  (prst_n),
    .test_mode   (test_mode),
    .rst_n       (sample_cross_rst_n)
  );

endmodule
