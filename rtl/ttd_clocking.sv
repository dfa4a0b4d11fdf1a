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
  logic [1:0] process_clear;
  logic       process_clear_n;
  logic       sample_cross_clear_n;

  // Select the processing clock
  // prst_n closes both gates of the mux at once, so the processing root stops
  // within one edge of its fall.
  ttd_clock_mux u_pclk_mux (
    .clk_w   (pclk_w),
    .clk_n   (pclk_n),
    .rst_n   (prst_n),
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

  // Clear the processing domain only after its root has stopped
  // prst_n passes two pclk_w edges before it clears the processing reset, so
  // an edge that passed a mux gate just before the fall has reached every sink,
  // the coefficient SRAMs too, before any register of the domain is cleared.
  // pclk_w runs in both modes. These registers sit ahead of the test muxes.
  always_ff @(posedge pclk_w) begin
    process_clear <= {process_clear[0], prst_n};
  end

  // Hold the clear inactive during scan test, as the synchronizers hold their outputs
  assign process_clear_n = process_clear[1] || test_mode;

  // Release each reset in its own domain
  ttd_reset_sync u_sample_reset (
    .clk         (sclk_root),
    .async_rst_n (srst_n),
    .sync_rst_n  (1'b1),
    .test_mode   (test_mode),
    .rst_n       (sample_rst_n)
  );

  // Hold both sides of every crossing while either reset is asserted
  // The processing crossing reset is the processing domain's reset too. It
  // follows srst_n through two edges of the running root, and prst_n through
  // the two pclk_w stages. The sample side follows it through two sclk stages,
  // or at once when srst_n has cleared the sample domain too, so no sample
  // register that the processing side reads is cleared while that side runs.
  ttd_reset_sync u_process_cross_reset (
    .clk         (pclk_root),
    .async_rst_n (process_clear_n),
    .sync_rst_n  (sample_rst_n),
    .test_mode   (test_mode),
    .rst_n       (process_cross_rst_n)
  );

  assign sample_cross_clear_n = process_cross_rst_n || sample_rst_n;

  ttd_reset_sync u_sample_cross_reset (
    .clk         (sclk_root),
    .async_rst_n (sample_cross_clear_n),
    .sync_rst_n  (process_cross_rst_n),
    .test_mode   (test_mode),
    .rst_n       (sample_cross_rst_n)
  );

endmodule
