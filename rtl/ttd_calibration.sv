// Calibration multiply
module ttd_calibration (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               bin_valid,
  input  logic [5:0]         bin_index,
  input  logic signed [17:0] bin_re,
  input  logic signed [17:0] bin_im,
  input  logic [1:0]         page,
  input  logic               coef_we,
  input  logic [7:0]         coef_addr,
  input  logic [31:0]        coef_data,
  output logic signed [17:0] cal_re,
  output logic signed [17:0] cal_im
);

  logic               arrival_clk;
  logic               held_clk;
  logic               arrival_valid;
  logic [7:0]         arrival_addr;
  logic [31:0]        arrival_data;
  logic               held_valid;
  logic [7:0]         held_addr;
  logic [31:0]        held_data;
  logic               read_en;
  logic [7:0]         read_addr;
  logic [31:0]        read_data;
  logic               head_valid;
  logic [7:0]         head_addr;
  logic [31:0]        head_data;
  logic               collision;
  logic               write_en;
  logic               held_load;
  logic signed [17:0] delayed_re [2];
  logic signed [17:0] delayed_im [2];
  logic signed [18:0] delayed_sum;
  logic signed [15:0] coef_re;
  logic signed [15:0] coef_im;
  logic signed [16:0] coef_sum;
  logic signed [16:0] coef_difference;

  // Read the coefficient in the cycle the bin leaves the FFT
  assign read_en = bin_valid;
  assign read_addr = {page, bin_index};

  // Register an arriving coefficient write
  ttd_clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      (coef_we),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge arrival_clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_addr <= '0;
      arrival_data <= '0;
    end else begin
      arrival_addr <= coef_addr;
      arrival_data <= coef_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= coef_we;
    end
  end

  // Write the older request, unless the calibration reads its address in this cycle
  assign head_valid = held_valid | arrival_valid;
  assign head_addr = held_valid ? held_addr : arrival_addr;
  assign head_data = held_valid ? held_data : arrival_data;
  assign collision = read_en && head_valid && head_addr == read_addr;
  assign write_en = head_valid & ~collision;

  // Hold a write that meets the read, or one that arrives while the held write goes in
  assign held_load = arrival_valid & (held_valid ? ~collision : collision);

  ttd_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_addr <= '0;
      held_data <= '0;
    end else begin
      held_addr <= arrival_addr;
      held_data <= arrival_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (held_valid) begin
      held_valid <= collision | arrival_valid;
    end else begin
      held_valid <= arrival_valid & collision;
    end
  end

  ttd_sram_2p u_sram (
    .wr_clk  (clk),
    .wr_en   (write_en),
    .wr_addr (head_addr),
    .wr_data (head_data),
    .rd_clk  (clk),
    .rd_en   (read_en),
    .rd_addr (read_addr),
    .rd_data (read_data)
  );

  // Delay the bin to meet its coefficient
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed_re[0] <= '0;
      delayed_im[0] <= '0;
      delayed_re[1] <= '0;
      delayed_im[1] <= '0;
      delayed_sum <= '0;
    end else begin
      delayed_re[0] <= bin_re;
      delayed_im[0] <= bin_im;
      delayed_re[1] <= delayed_re[0];
      delayed_im[1] <= delayed_im[0];
      delayed_sum <= 19'(delayed_re[0]) + 19'(delayed_im[0]);
    end
  end

  // Form the coefficient sums for the three-product multiply
  assign coef_re = read_data[31:16];
  assign coef_im = read_data[15:0];
  assign coef_sum = 17'(coef_re) + 17'(coef_im);
  assign coef_difference = 17'(coef_im) - 17'(coef_re);

  ttd_cmul #(
    .A_WIDTH   (18),
    .B_WIDTH   (16),
    .OUT_WIDTH (18),
    .SHIFT     (14)
  ) u_multiply (
    .clk          (clk),
    .rst_n        (rst_n),
    .a_re         (delayed_re[1]),
    .a_im         (delayed_im[1]),
    .a_sum        (delayed_sum),
    .b_re         (coef_re),
    .b_sum        (coef_sum),
    .b_difference (coef_difference),
    .p_re         (cal_re),
    .p_im         (cal_im)
  );

  always @(posedge clk) begin
    if (rst_n && held_valid && collision && arrival_valid) begin
      assert (1'b0) else $error("ttd_calibration: coefficient write to %0d lost behind a held write", arrival_addr);
    end
  end

endmodule
