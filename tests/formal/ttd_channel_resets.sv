// Element channel behind the tile's reset synchronizers
module ttd_channel_resets (
  input  logic        sclk,
  input  logic        pclk,
  input  logic        srst_n,
  input  logic        prst_n,
  input  logic [15:0] elem_i,
  input  logic [15:0] elem_q,
  input  logic        elem_valid,
  input  logic        blk_start,
  input  logic        frame_start,
  input  logic [7:0]  frame_tag,
  input  logic        cfg_delay_we,
  input  logic [12:0] cfg_delay,
  input  logic        cfg_page_we,
  input  logic [1:0]  cfg_page,
  input  logic [7:0]  cfg_block,
  input  logic        cfg_coef_we,
  input  logic [7:0]  cfg_coef_addr,
  input  logic [31:0] cfg_coef_data,
  output logic        bin_valid,
  output logic [5:0]  bin_index,
  output logic [17:0] bin_i,
  output logic [17:0] bin_q,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic sample_rst_n;
  logic process_rst_n;
  logic sample_cross_rst_n;
  logic process_cross_rst_n;

  // Release each reset in its own domain, as the tile's clocking does
  ttd_reset_sync u_sample_reset (
    .clk         (sclk),
    .async_rst_n (srst_n),
    .sync_rst_n  (1'b1),
    .test_mode   (test_mode),
    .rst_n       (sample_rst_n)
  );

  ttd_reset_sync u_process_reset (
    .clk         (pclk),
    .async_rst_n (prst_n),
    .sync_rst_n  (1'b1),
    .test_mode   (test_mode),
    .rst_n       (process_rst_n)
  );

  // Hold both sides of the channel while either reset is asserted
  ttd_reset_sync u_sample_cross_reset (
    .clk         (sclk),
    .async_rst_n (srst_n),
    .sync_rst_n  (process_rst_n),
    .test_mode   (test_mode),
    .rst_n       (sample_cross_rst_n)
  );

  ttd_reset_sync u_process_cross_reset (
    .clk         (pclk),
    .async_rst_n (prst_n),
    .sync_rst_n  (sample_rst_n),
    .test_mode   (test_mode),
    .rst_n       (process_cross_rst_n)
  );

  ttd_channel u_channel (
    .sclk          (sclk),
    .pclk          (pclk),
    .srst_n        (sample_cross_rst_n),
    .prst_n        (process_cross_rst_n),
    .elem_i        (elem_i),
    .elem_q        (elem_q),
    .elem_valid    (elem_valid),
    .blk_start     (blk_start),
    .frame_start   (frame_start),
    .frame_tag     (frame_tag),
    .cfg_delay_we  (cfg_delay_we),
    .cfg_delay     (cfg_delay),
    .cfg_page_we   (cfg_page_we),
    .cfg_page      (cfg_page),
    .cfg_block     (cfg_block),
    .cfg_coef_we   (cfg_coef_we),
    .cfg_coef_addr (cfg_coef_addr),
    .cfg_coef_data (cfg_coef_data),
    .bin_valid     (bin_valid),
    .bin_index     (bin_index),
    .bin_i         (bin_i),
    .bin_q         (bin_q),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
