// Tile top
module ttd_tile (
  input  logic [15:0] elem0_i,
  input  logic [15:0] elem1_i,
  input  logic [15:0] elem2_i,
  input  logic [15:0] elem3_i,
  input  logic [15:0] elem0_q,
  input  logic [15:0] elem1_q,
  input  logic [15:0] elem2_q,
  input  logic [15:0] elem3_q,
  input  logic        elem0_valid,
  input  logic        elem1_valid,
  input  logic        elem2_valid,
  input  logic        elem3_valid,
  input  logic [31:0] casc_in_data,
  input  logic        casc_in_valid,
  input  logic        casc_in_pkt,
  input  logic        casc_in_blk,
  output logic [31:0] casc_out_data,
  output logic        casc_out_valid,
  output logic        casc_out_pkt,
  output logic        casc_out_blk,
  input  logic        pclk_w,
  input  logic        pclk_n,
  input  logic        sclk,
  input  logic        tck,
  input  logic        mode_sel,
  input  logic        prst_n,
  input  logic        srst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // The tile's own chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] own_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign own_scan_in = scan_in[3:0];
  assign scan_out[3:0] = 4'd0;

  localparam int LATENCY = 164;

  logic               pclk;
  logic               sclk_root;
  // The resets also enter the other domain's synchronizer and the checks
  /* verilator lint_off SYNCASYNCNET */
  logic               sample_rst_n;
  logic               sample_cross_rst_n;
  logic               process_cross_rst_n;
  logic               beam_rst_n;
  logic               config_ready;
  /* verilator lint_on SYNCASYNCNET */
  logic               started;
  logic [5:0]         slot;
  logic               blk_start;
  logic               cross_blk_start;
  logic               writing;
  logic [7:0]         block_tag;
  logic               frame_start;
  logic [7:0]         frame_tag;
  logic [3:0]         bin_valid;
  logic [5:0]         bin_index [4];
  logic signed [17:0] bin_i [4];
  logic signed [17:0] bin_q [4];
  logic               sum_valid;
  logic               sum_first;
  logic [5:0]         sum_index;
  logic signed [19:0] sum_i;
  logic signed [19:0] sum_q;
  logic [3:0]         sum_tag;
  logic               beam_valid;
  logic               beam_first;
  logic [5:0]         beam_index;
  logic signed [15:0] beam_i;
  logic signed [15:0] beam_q;
  logic               beam_on;
  logic [31:0]        beam_data;
  logic [31:0]        port_data;
  logic               port_pkt;
  logic [31:0]        delayed_data;
  logic               delayed_valid;
  logic               delayed_pkt;
  logic               delayed_blk;
  logic               request_valid;
  logic [44:0]        request;
  logic               change_valid;
  logic [44:0]        change;
  logic [3:0]         cfg_delay_we;
  logic [12:0]        cfg_delay;
  logic [3:0]         cfg_page_we;
  logic [1:0]         cfg_page;
  logic [7:0]         cfg_block;
  logic [3:0]         cfg_coef_we;
  logic [7:0]         cfg_coef_addr;
  logic [31:0]        cfg_coef_data;

  // Clock roots and resets
  ttd_clocking u_clocking (
    .pclk_w              (pclk_w),
    .pclk_n              (pclk_n),
    .sclk                (sclk),
    .tck                 (tck),
    .mode_sel            (mode_sel),
    .test_mode           (test_mode),
    .prst_n              (prst_n),
    .srst_n              (srst_n),
    .pclk_root           (pclk),
    .sclk_root           (sclk_root),
    .sample_rst_n        (sample_rst_n),
    .sample_cross_rst_n  (sample_cross_rst_n),
    .process_cross_rst_n (process_cross_rst_n),
    .beam_rst_n          (beam_rst_n)
  );

  // Block framing
  ttd_block_framing u_block_framing (
    .sclk                (sclk_root),
    .sample_rst_n        (sample_rst_n),
    .sample_cross_rst_n  (sample_cross_rst_n),
    .pclk                (pclk),
    .process_cross_rst_n (process_cross_rst_n),
    .casc_in_blk         (casc_in_blk),
    .started             (started),
    .slot                (slot),
    .blk_start           (blk_start),
    .cross_blk_start     (cross_blk_start),
    .writing             (writing),
    .block_tag           (block_tag),
    .frame_start         (frame_start),
    .frame_tag           (frame_tag)
  );

  // Element channels
  ttd_channel u_channel0 (
    .sclk          (sclk_root),
    .pclk          (pclk),
    .srst_n        (sample_cross_rst_n),
    .prst_n        (process_cross_rst_n),
    .elem_i        (elem0_i),
    .elem_q        (elem0_q),
    .elem_valid    (elem0_valid),
    .blk_start     (cross_blk_start),
    .frame_start   (frame_start),
    .frame_tag     (frame_tag),
    .cfg_delay_we  (cfg_delay_we[0]),
    .cfg_delay     (cfg_delay),
    .cfg_page_we   (cfg_page_we[0]),
    .cfg_page      (cfg_page),
    .cfg_block     (cfg_block),
    .cfg_coef_we   (cfg_coef_we[0]),
    .cfg_coef_addr (cfg_coef_addr),
    .cfg_coef_data (cfg_coef_data),
    .bin_valid     (bin_valid[0]),
    .bin_index     (bin_index[0]),
    .bin_i         (bin_i[0]),
    .bin_q         (bin_q[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4+:4]),
    .scan_out      (scan_out[4+:4])
  );

  ttd_channel u_channel1 (
    .sclk          (sclk_root),
    .pclk          (pclk),
    .srst_n        (sample_cross_rst_n),
    .prst_n        (process_cross_rst_n),
    .elem_i        (elem1_i),
    .elem_q        (elem1_q),
    .elem_valid    (elem1_valid),
    .blk_start     (cross_blk_start),
    .frame_start   (frame_start),
    .frame_tag     (frame_tag),
    .cfg_delay_we  (cfg_delay_we[1]),
    .cfg_delay     (cfg_delay),
    .cfg_page_we   (cfg_page_we[1]),
    .cfg_page      (cfg_page),
    .cfg_block     (cfg_block),
    .cfg_coef_we   (cfg_coef_we[1]),
    .cfg_coef_addr (cfg_coef_addr),
    .cfg_coef_data (cfg_coef_data),
    .bin_valid     (bin_valid[1]),
    .bin_index     (bin_index[1]),
    .bin_i         (bin_i[1]),
    .bin_q         (bin_q[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[8+:4]),
    .scan_out      (scan_out[8+:4])
  );

  ttd_channel u_channel2 (
    .sclk          (sclk_root),
    .pclk          (pclk),
    .srst_n        (sample_cross_rst_n),
    .prst_n        (process_cross_rst_n),
    .elem_i        (elem2_i),
    .elem_q        (elem2_q),
    .elem_valid    (elem2_valid),
    .blk_start     (cross_blk_start),
    .frame_start   (frame_start),
    .frame_tag     (frame_tag),
    .cfg_delay_we  (cfg_delay_we[2]),
    .cfg_delay     (cfg_delay),
    .cfg_page_we   (cfg_page_we[2]),
    .cfg_page      (cfg_page),
    .cfg_block     (cfg_block),
    .cfg_coef_we   (cfg_coef_we[2]),
    .cfg_coef_addr (cfg_coef_addr),
    .cfg_coef_data (cfg_coef_data),
    .bin_valid     (bin_valid[2]),
    .bin_index     (bin_index[2]),
    .bin_i         (bin_i[2]),
    .bin_q         (bin_q[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[12+:4]),
    .scan_out      (scan_out[12+:4])
  );

  ttd_channel u_channel3 (
    .sclk          (sclk_root),
    .pclk          (pclk),
    .srst_n        (sample_cross_rst_n),
    .prst_n        (process_cross_rst_n),
    .elem_i        (elem3_i),
    .elem_q        (elem3_q),
    .elem_valid    (elem3_valid),
    .blk_start     (cross_blk_start),
    .frame_start   (frame_start),
    .frame_tag     (frame_tag),
    .cfg_delay_we  (cfg_delay_we[3]),
    .cfg_delay     (cfg_delay),
    .cfg_page_we   (cfg_page_we[3]),
    .cfg_page      (cfg_page),
    .cfg_block     (cfg_block),
    .cfg_coef_we   (cfg_coef_we[3]),
    .cfg_coef_addr (cfg_coef_addr),
    .cfg_coef_data (cfg_coef_data),
    .bin_valid     (bin_valid[3]),
    .bin_index     (bin_index[3]),
    .bin_i         (bin_i[3]),
    .bin_q         (bin_q[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[16+:4]),
    .scan_out      (scan_out[16+:4])
  );

  // Bin sum
  ttd_bin_sum u_bin_sum (
    .clk       (pclk),
    .rst_n     (process_cross_rst_n),
    .bin_valid (bin_valid),
    .bin_index (bin_index),
    .bin_i     (bin_i),
    .bin_q     (bin_q),
    .sum_valid (sum_valid),
    .sum_first (sum_first),
    .sum_index (sum_index),
    .sum_i     (sum_i),
    .sum_q     (sum_q),
    .sum_tag   (sum_tag)
  );

  // Inverse FFT
  ttd_ifft64 u_ifft (
    .clk       (pclk),
    .rst_n     (process_cross_rst_n),
    .scan_en   (scan_en),
    .in_valid  (sum_valid),
    .in_first  (sum_first),
    .in_index  (sum_index),
    .in_re     (sum_i),
    .in_im     (sum_q),
    .out_valid (beam_valid),
    .out_first (beam_first),
    .out_index (beam_index),
    .out_re    (beam_i),
    .out_im    (beam_q)
  );

  // Output buffer
  ttd_output_buffer #(
    .LATENCY (LATENCY)
  ) u_output_buffer (
    .pclk                (pclk),
    .process_cross_rst_n (process_cross_rst_n),
    .sum_first           (sum_first),
    .sum_tag             (sum_tag),
    .beam_valid          (beam_valid),
    .beam_first          (beam_first),
    .beam_index          (beam_index),
    .beam_i              (beam_i),
    .beam_q              (beam_q),
    .sclk                (sclk_root),
    .sample_cross_rst_n  (sample_cross_rst_n),
    .beam_rst_n          (beam_rst_n),
    .blk_start           (cross_blk_start),
    .writing             (writing),
    .beam_on             (beam_on),
    .beam_data           (beam_data)
  );

  // Cascade delay and add
  ttd_cascade_delay #(
    .LATENCY (LATENCY)
  ) u_cascade_delay (
    .clk           (sclk_root),
    .rst_n         (sample_rst_n),
    .casc_in_data  (casc_in_data),
    .casc_in_valid (casc_in_valid),
    .casc_in_pkt   (casc_in_pkt),
    .started       (started),
    .slot          (slot),
    .blk_start     (blk_start),
    .port_data     (port_data),
    .port_pkt      (port_pkt),
    .delayed_data  (delayed_data),
    .delayed_valid (delayed_valid),
    .delayed_pkt   (delayed_pkt),
    .delayed_blk   (delayed_blk)
  );

  ttd_cascade_add u_cascade_add (
    .clk            (sclk_root),
    .rst_n          (sample_rst_n),
    .delayed_data   (delayed_data),
    .delayed_valid  (delayed_valid),
    .delayed_pkt    (delayed_pkt),
    .delayed_blk    (delayed_blk),
    .beam_on        (beam_on),
    .beam_data      (beam_data),
    .casc_out_data  (casc_out_data),
    .casc_out_valid (casc_out_valid),
    .casc_out_pkt   (casc_out_pkt),
    .casc_out_blk   (casc_out_blk)
  );

  // Packets and configuration
  ttd_packet_parser u_packet_parser (
    .clk           (sclk_root),
    .rst_n         (sample_rst_n),
    .cross_rst_n   (sample_cross_rst_n),
    .port_data     (port_data),
    .port_pkt      (port_pkt),
    .blk_start     (cross_blk_start),
    .writing       (writing),
    .block_tag     (block_tag),
    .request_valid (request_valid),
    .request       (request)
  );

  // Pop a change every cycle, and wait one cycle after a coefficient write
  // The channel holds a coefficient write that meets a read of its address for
  // one cycle, and can hold only one. Delay and page changes go to the pending
  // queues, which take one a cycle.
  always_ff @(posedge pclk or negedge process_cross_rst_n) begin
    if (!process_cross_rst_n) begin
      config_ready <= 1'b1;
    end else begin
      config_ready <= !(change_valid && config_ready && change[44:43] == 2'd3);
    end
  end

  ttd_async_fifo #(
    .WIDTH (45),
    .DEPTH (16)
  ) u_config_fifo (
    .scan_en  (scan_en),
    .wr_clk   (sclk_root),
    .wr_rst_n (sample_cross_rst_n),
    .wr_valid (request_valid),
    .wr_data  (request),
    .rd_clk   (pclk),
    .rd_rst_n (process_cross_rst_n),
    .rd_ready (config_ready),
    .rd_valid (change_valid),
    .rd_data  (change)
  );

  ttd_config u_config (
    .clk           (pclk),
    .rst_n         (process_cross_rst_n),
    .request_valid (change_valid && config_ready),
    .request       (change),
    .cfg_delay_we  (cfg_delay_we),
    .cfg_delay     (cfg_delay),
    .cfg_page_we   (cfg_page_we),
    .cfg_page      (cfg_page),
    .cfg_block     (cfg_block),
    .cfg_coef_we   (cfg_coef_we),
    .cfg_coef_addr (cfg_coef_addr),
    .cfg_coef_data (cfg_coef_data)
  );

endmodule
