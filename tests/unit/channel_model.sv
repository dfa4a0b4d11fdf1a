// Behavioural channel for the tile test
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
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Bins of frame b leave this many cycles after frame b + 1 starts, so they
  // overlap the start of frame b + 2 as in the real channel
  localparam int BIN_DELAY = 18;
  localparam int AMPLITUDE = 100;

  logic process_rst_n;
  int   countdown;
  int   position;
  logic have_frame;
  logic [7:0] pending_tag;
  logic [7:0] output_tag;
  logic [7:0] last_tag;

  assign scan_out = scan_in;

  // Release the processing reset one cycle after prst_n, as the channel does
  ttd_reset_stage u_process_reset (
    .clk         (pclk),
    .async_rst_n (prst_n),
    .test_mode   (test_mode),
    .rst_n       (process_rst_n)
  );

  // Emit an impulse at IFFT output 16 + (b mod 48) for block b
  function automatic logic [5:0] reverse(input logic [5:0] value);
    return {value[0], value[1], value[2], value[3], value[4], value[5]};
  endfunction

  always @(posedge pclk or negedge process_rst_n) begin
    if (!process_rst_n) begin
      countdown  <= -1;
      position   <= 64;
      have_frame <= 1'b0;
      bin_valid  <= 1'b0;
      bin_index  <= '0;
      bin_i      <= '0;
      bin_q      <= '0;
    end else begin
      if (frame_start) begin
        if (have_frame) begin
          countdown  <= BIN_DELAY;
          pending_tag <= last_tag;
        end
        have_frame <= 1'b1;
        last_tag   <= frame_tag;
      end else if (countdown > 0) begin
        countdown <= countdown - 1;
      end else if (countdown == 0) begin
        countdown  <= -1;
        position   <= 0;
        output_tag <= pending_tag;
      end
      bin_valid <= 1'b0;
      if (position < 64) begin
        int   bin;
        int   delay;
        real  angle;
        bin   = int'(reverse(6'(position)));
        delay = 16 + (int'(output_tag) % 48);
        angle = -2.0 * 3.14159265358979 * real'(bin * delay) / 64.0;
        bin_valid <= 1'b1;
        bin_index <= 6'(bin);
        bin_i     <= 18'($rtoi($floor(AMPLITUDE * $cos(angle) + 0.5)));
        bin_q     <= 18'($rtoi($floor(AMPLITUDE * $sin(angle) + 0.5)));
        position  <= position + 1;
      end
    end
  end

endmodule
