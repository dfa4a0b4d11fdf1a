// Complex multiplier
module ttd_cmul #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 16,
  parameter int OUT_WIDTH = 18,
  parameter int SHIFT = 14
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic signed [A_WIDTH-1:0]   a_re,
  input  logic signed [A_WIDTH-1:0]   a_im,
  input  logic signed [A_WIDTH:0]     a_sum,
  input  logic signed [B_WIDTH-1:0]   b_re,
  input  logic signed [B_WIDTH:0]     b_sum,
  input  logic signed [B_WIDTH:0]     b_difference,
  output logic signed [OUT_WIDTH-1:0] p_re,
  output logic signed [OUT_WIDTH-1:0] p_im
);

  localparam int SUM_WIDTH = A_WIDTH + B_WIDTH + 1;
  localparam int SHIFTED_WIDTH = SUM_WIDTH - SHIFT;
  localparam logic signed [SUM_WIDTH-1:0] ROUND = SUM_WIDTH'(1) <<< (SHIFT - 1);
  localparam logic signed [SHIFTED_WIDTH-1:0] OUT_MAX = SHIFTED_WIDTH'((1 <<< (OUT_WIDTH - 1)) - 1);
  localparam logic signed [SHIFTED_WIDTH-1:0] OUT_MIN = -(SHIFTED_WIDTH'(1) <<< (OUT_WIDTH - 1));

  logic signed [SUM_WIDTH-1:0]     product_common;
  logic signed [SUM_WIDTH-1:0]     product_re;
  logic signed [SUM_WIDTH-1:0]     product_im;
  // The bits below SHIFT are dropped after rounding
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [SUM_WIDTH-1:0]     sum_re;
  logic signed [SUM_WIDTH-1:0]     sum_im;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [SHIFTED_WIDTH-1:0] shifted_re;
  logic signed [SHIFTED_WIDTH-1:0] shifted_im;
  logic signed [OUT_WIDTH-1:0]     limited_re;
  logic signed [OUT_WIDTH-1:0]     limited_im;

  // Form the three products
  // The caller gives a_sum = a_re + a_im, b_sum = b_re + b_im and b_difference = b_im - b_re at
  // full width. Each product then fits SUM_WIDTH bits, and both sums below are exact.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_common <= '0;
      product_re <= '0;
      product_im <= '0;
    end else begin
      product_common <= b_re * a_sum;
      product_re <= a_im * b_sum;
      product_im <= a_re * b_difference;
    end
  end

  // Combine, round half up and shift
  assign sum_re = product_common - product_re + ROUND;
  assign sum_im = product_common + product_im + ROUND;
  assign shifted_re = sum_re[SUM_WIDTH-1:SHIFT];
  assign shifted_im = sum_im[SUM_WIDTH-1:SHIFT];

  // Saturate to the output width
  always_comb begin
    if (shifted_re > OUT_MAX) begin
      limited_re = OUT_MAX[OUT_WIDTH-1:0];
    end else if (shifted_re < OUT_MIN) begin
      limited_re = OUT_MIN[OUT_WIDTH-1:0];
    end else begin
      limited_re = shifted_re[OUT_WIDTH-1:0];
    end
    if (shifted_im > OUT_MAX) begin
      limited_im = OUT_MAX[OUT_WIDTH-1:0];
    end else if (shifted_im < OUT_MIN) begin
      limited_im = OUT_MIN[OUT_WIDTH-1:0];
    end else begin
      limited_im = shifted_im[OUT_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_re <= '0;
      p_im <= '0;
    end else begin
      p_re <= limited_re;
      p_im <= limited_im;
    end
  end

endmodule
