// Frame reader
module ttd_frame_reader (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               frame_start,
  input  logic [3:0]         frame_tag_low,
  output logic               read_en,
  output logic [7:0]         read_addr,
  input  logic [31:0]        read_data,
  output logic               fft_valid,
  output logic               fft_first,
  output logic signed [15:0] fft_re,
  output logic signed [15:0] fft_im
);

  logic [3:0] start_row;
  logic [5:0] read_count;
  logic       before_first_frame;
  logic       clear_overlap;
  logic       macro_valid;
  logic       macro_first;
  logic       macro_zero;
  logic       data_valid;
  logic       data_first;
  logic       data_zero;

  // Frame b starts at 48b - 16, which is 16 (3b - 1) modulo 256
  assign start_row = frame_tag_low + {frame_tag_low[2:0], 1'b0} - 4'd1;

  // Issue 64 reads from the cycle after the frame start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en <= 1'b0;
      read_addr <= '0;
      read_count <= '0;
      before_first_frame <= 1'b1;
      clear_overlap <= 1'b0;
    end else if (frame_start) begin
      read_en <= 1'b1;
      read_addr <= {start_row, 4'd0};
      read_count <= '0;
      before_first_frame <= 1'b0;
      clear_overlap <= before_first_frame;
    end else if (read_en) begin
      read_addr <= read_addr + 8'd1;
      read_count <= read_count + 6'd1;
      if (read_count == 6'd63) begin
        read_en <= 1'b0;
      end
    end
  end

  // Follow each read through the macro and its capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
      macro_first <= 1'b0;
      macro_zero <= 1'b0;
      data_valid <= 1'b0;
      data_first <= 1'b0;
      data_zero <= 1'b0;
    end else begin
      macro_valid <= read_en;
      macro_first <= read_en && read_count == 6'd0;
      macro_zero <= read_en && clear_overlap && read_count[5:4] == 2'd0;
      data_valid <= macro_valid;
      data_first <= macro_first;
      data_zero <= macro_zero;
    end
  end

  // Samples 0 to 15 of the first frame after reset enter as zero
  assign fft_valid = data_valid;
  assign fft_first = data_first;
  assign fft_re = data_zero ? 16'sd0 : read_data[31:16];
  assign fft_im = data_zero ? 16'sd0 : read_data[15:0];

  always @(posedge clk) begin
    if (rst_n && frame_start && read_en) begin
      assert (1'b0) else $error("ttd_frame_reader: frame start while frame read is still running");
    end
  end

endmodule
