// Complex multiply pairs for the equivalence check
module cmul_four #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 16,
  parameter int OUT_WIDTH = 18,
  parameter int SHIFT = 14
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic signed [A_WIDTH-1:0]   a_re,
  input  logic signed [A_WIDTH-1:0]   a_im,
  input  logic signed [B_WIDTH-1:0]   b_re,
  input  logic signed [B_WIDTH-1:0]   b_im,
  output logic signed [OUT_WIDTH-1:0] p_re,
  output logic signed [OUT_WIDTH-1:0] p_im
);

  cmul_four_product #(
    .A_WIDTH   (A_WIDTH),
    .B_WIDTH   (B_WIDTH),
    .OUT_WIDTH (OUT_WIDTH),
    .SHIFT     (SHIFT)
  ) u_multiply (
    .clk   (clk),
    .rst_n (rst_n),
    .a_re  (a_re),
    .a_im  (a_im),
    .b_re  (b_re),
    .b_im  (b_im),
    .p_re  (p_re),
    .p_im  (p_im)
  );

endmodule

module cmul_three #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 16,
  parameter int OUT_WIDTH = 18,
  parameter int SHIFT = 14
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic signed [A_WIDTH-1:0]   a_re,
  input  logic signed [A_WIDTH-1:0]   a_im,
  input  logic signed [B_WIDTH-1:0]   b_re,
  input  logic signed [B_WIDTH-1:0]   b_im,
  output logic signed [OUT_WIDTH-1:0] p_re,
  output logic signed [OUT_WIDTH-1:0] p_im
);

  logic signed [A_WIDTH:0] a_sum;
  logic signed [B_WIDTH:0] b_sum;
  logic signed [B_WIDTH:0] b_difference;

  // Form the pre-adds as the callers do
  assign a_sum = (A_WIDTH + 1)'(a_re) + (A_WIDTH + 1)'(a_im);
  assign b_sum = (B_WIDTH + 1)'(b_re) + (B_WIDTH + 1)'(b_im);
  assign b_difference = (B_WIDTH + 1)'(b_im) - (B_WIDTH + 1)'(b_re);

  ttd_cmul #(
    .A_WIDTH   (A_WIDTH),
    .B_WIDTH   (B_WIDTH),
    .OUT_WIDTH (OUT_WIDTH),
    .SHIFT     (SHIFT)
  ) u_multiply (
    .clk          (clk),
    .rst_n        (rst_n),
    .a_re         (a_re),
    .a_im         (a_im),
    .a_sum        (a_sum),
    .b_re         (b_re),
    .b_sum        (b_sum),
    .b_difference (b_difference),
    .p_re         (p_re),
    .p_im         (p_im)
  );

endmodule

// Calibration and FFT widths
module cmul_four_18 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [17:0] a_re,
  input  logic signed [17:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  output logic signed [17:0] p_re,
  output logic signed [17:0] p_im
);

  cmul_four #(.A_WIDTH(18), .OUT_WIDTH(18)) u_pair (.*);

endmodule

module cmul_three_18 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [17:0] a_re,
  input  logic signed [17:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  output logic signed [17:0] p_re,
  output logic signed [17:0] p_im
);

  cmul_three #(.A_WIDTH(18), .OUT_WIDTH(18)) u_pair (.*);

endmodule

// IFFT widths
module cmul_four_19 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [18:0] a_re,
  input  logic signed [18:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  output logic signed [18:0] p_re,
  output logic signed [18:0] p_im
);

  cmul_four #(.A_WIDTH(19), .OUT_WIDTH(19)) u_pair (.*);

endmodule

module cmul_three_19 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [18:0] a_re,
  input  logic signed [18:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  output logic signed [18:0] p_re,
  output logic signed [18:0] p_im
);

  cmul_three #(.A_WIDTH(19), .OUT_WIDTH(19)) u_pair (.*);

endmodule

// Reduced widths, which the checker can decide
module cmul_four_8 (
  input  logic              clk,
  input  logic              rst_n,
  input  logic signed [7:0] a_re,
  input  logic signed [7:0] a_im,
  input  logic signed [5:0] b_re,
  input  logic signed [5:0] b_im,
  output logic signed [7:0] p_re,
  output logic signed [7:0] p_im
);

  cmul_four #(.A_WIDTH(8), .B_WIDTH(6), .OUT_WIDTH(8), .SHIFT(4)) u_pair (.*);

endmodule

module cmul_three_8 (
  input  logic              clk,
  input  logic              rst_n,
  input  logic signed [7:0] a_re,
  input  logic signed [7:0] a_im,
  input  logic signed [5:0] b_re,
  input  logic signed [5:0] b_im,
  output logic signed [7:0] p_re,
  output logic signed [7:0] p_im
);

  cmul_three #(.A_WIDTH(8), .B_WIDTH(6), .OUT_WIDTH(8), .SHIFT(4)) u_pair (.*);

endmodule
