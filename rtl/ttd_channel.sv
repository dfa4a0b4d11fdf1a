// Element channel
module ttd_channel (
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
  // Chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  // The reset also gates the checks of the processing units
  /* verilator lint_off SYNCASYNCNET */
  logic               process_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic               read_en;
  logic [7:0]         read_addr;
  logic [31:0]        read_data;
  logic               fft_in_valid;
  logic               fft_in_first;
  logic signed [15:0] fft_in_re;
  logic signed [15:0] fft_in_im;
  logic               fft_out_valid;
  logic               fft_out_first;
  logic [5:0]         fft_out_index;
  logic signed [17:0] fft_out_re;
  logic signed [17:0] fft_out_im;
  logic               bin_live;
  logic               frame_first;
  logic [7:0]         output_tag;
  logic [12:0]        bin_delay;
  logic [1:0]         bin_page;
  logic signed [17:0] cal_re;
  logic signed [17:0] cal_im;

  assign scan_out = '0;

  // Release the processing reset from a register of the channel
  // The port then drives one clear pin, and the reset tree starts on the channel's own pclk tree.
  ttd_reset_stage u_process_reset (
    .clk         (pclk),
    .async_rst_n (prst_n),
    .test_mode   (test_mode),
    .rst_n       (process_rst_n)
  );

  // Sample side and overlap SRAM
  ttd_overlap_buffer u_overlap (
    .sclk       (sclk),
    .srst_n     (srst_n),
    .elem_i     (elem_i),
    .elem_q     (elem_q),
    .elem_valid (elem_valid),
    .blk_start  (blk_start),
    .pclk       (pclk),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (read_data)
  );

  // Frame read into the FFT
  ttd_frame_reader u_reader (
    .clk         (pclk),
    .rst_n       (process_rst_n),
    .frame_start (frame_start),
    .frame_tag_low (frame_tag[3:0]),
    .read_en     (read_en),
    .read_addr   (read_addr),
    .read_data   (read_data),
    .fft_valid   (fft_in_valid),
    .fft_first   (fft_in_first),
    .fft_re      (fft_in_re),
    .fft_im      (fft_in_im)
  );

  ttd_fft64 u_fft (
    .clk       (pclk),
    .rst_n     (process_rst_n),
    .scan_en   (scan_en),
    .in_valid  (fft_in_valid),
    .in_first  (fft_in_first),
    .in_re     (fft_in_re),
    .in_im     (fft_in_im),
    .out_valid (fft_out_valid),
    .out_first (fft_out_first),
    .out_index (fft_out_index),
    .out_re    (fft_out_re),
    .out_im    (fft_out_im)
  );

  // Tag of the frame whose bins leave the FFT
  ttd_tag_queue u_tags (
    .clk         (pclk),
    .rst_n       (process_rst_n),
    .scan_en     (scan_en),
    .push        (frame_start),
    .push_tag    (frame_tag),
    .bin_valid   (fft_out_valid),
    .bin_first   (fft_out_first),
    .bin_live    (bin_live),
    .frame_first (frame_first),
    .frame_tag   (output_tag)
  );

  // Delay and page for the frame
  ttd_pending_queue #(
    .WIDTH (13)
  ) u_delay_queue (
    .clk         (pclk),
    .rst_n       (process_rst_n),
    .scan_en     (scan_en),
    .write_en    (cfg_delay_we),
    .write_block (cfg_block),
    .write_value (cfg_delay),
    .frame_first (frame_first),
    .frame_tag   (output_tag),
    .value       (bin_delay)
  );

  ttd_pending_queue #(
    .WIDTH (2)
  ) u_page_queue (
    .clk         (pclk),
    .rst_n       (process_rst_n),
    .scan_en     (scan_en),
    .write_en    (cfg_page_we),
    .write_block (cfg_block),
    .write_value (cfg_page),
    .frame_first (frame_first),
    .frame_tag   (output_tag),
    .value       (bin_page)
  );

  // Calibration and rotation
  ttd_calibration u_calibration (
    .clk       (pclk),
    .rst_n     (process_rst_n),
    .scan_en   (scan_en),
    .bin_valid (bin_live),
    .bin_index (fft_out_index),
    .bin_re    (fft_out_re),
    .bin_im    (fft_out_im),
    .page      (bin_page),
    .coef_we   (cfg_coef_we),
    .coef_addr (cfg_coef_addr),
    .coef_data (cfg_coef_data),
    .cal_re    (cal_re),
    .cal_im    (cal_im)
  );

  ttd_rotator u_rotator (
    .clk       (pclk),
    .rst_n     (process_rst_n),
    .bin_valid (bin_live),
    .bin_index (fft_out_index),
    .delay     (bin_delay),
    .cal_re    (cal_re),
    .cal_im    (cal_im),
    .out_valid (bin_valid),
    .out_index (bin_index),
    .out_re    (bin_i),
    .out_im    (bin_q)
  );

endmodule
