// Rotator against its copy with an unreset CORDIC stage output
module ttd_rotator_proof #(
  parameter int RESET_EDGES = 2
) (
  input logic               clk,
  input logic               rst_n,
  input logic               bin_valid,
  input logic [5:0]         bin_index,
  input logic [12:0]        delay,
  input logic signed [17:0] cal_re,
  input logic signed [17:0] cal_im
);

  logic               original_valid;
  logic [5:0]         original_index;
  logic signed [17:0] original_re;
  logic signed [17:0] original_im;
  logic               changed_valid;
  logic [5:0]         changed_index;
  logic signed [17:0] changed_re;
  logic signed [17:0] changed_im;
  logic               started = 1'b0;
  logic [2:0]         low_edges = 3'd0;

  ttd_rotator u_original (
    .clk       (clk),
    .rst_n     (rst_n),
    .bin_valid (bin_valid),
    .bin_index (bin_index),
    .delay     (delay),
    .cal_re    (cal_re),
    .cal_im    (cal_im),
    .out_valid (original_valid),
    .out_index (original_index),
    .out_re    (original_re),
    .out_im    (original_im)
  );

  ttd_rotator_changed u_changed (
    .clk       (clk),
    .rst_n     (rst_n),
    .bin_valid (bin_valid),
    .bin_index (bin_index),
    .delay     (delay),
    .cal_re    (cal_re),
    .cal_im    (cal_im),
    .out_valid (changed_valid),
    .out_index (changed_index),
    .out_re    (changed_re),
    .out_im    (changed_im)
  );

  // Compare one register of both copies
`define SAME(path) assert (u_changed.path == u_original.path);

  // Count the steps since power-up and the edges of the present reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
    low_edges <= rst_n ? 3'd0 : (low_edges == 3'd7 ? 3'd7 : low_edges + 3'd1);
  end

  always_comb begin
    // Start in reset and hold every reset for RESET_EDGES edges
    if (!started) assume (!rst_n);
    if (rst_n && low_edges != 3'd0) assume (low_edges >= 3'(RESET_EDGES));

    // Every output agrees, in reset too
    if (started) begin
      assert (changed_valid == original_valid);
      assert (changed_index == original_index);
      assert (changed_re == original_re);
      assert (changed_im == original_im);
    end

    // Invariant for the induction: stage 7 and the registers after it agree
    if (started) begin
      `SAME(stage_valid[7])
      `SAME(stage_index[7])
      `SAME(stage_x[7])
      `SAME(gain_valid)
      `SAME(gain_index)
      `SAME(gain_sum_x)
      `SAME(gain_carry_x)
      `SAME(gain_sum_y)
      `SAME(gain_carry_y)
      `SAME(out_valid)
      `SAME(out_index)
      `SAME(out_re)
      `SAME(out_im)
    end

    // The register without reset keeps its value into a reset until the first edge in it
    if (started && (rst_n || low_edges != 3'd0)) begin
      `SAME(stage_y[7])
    end

    // Reach a rotated bin with a non-zero delay
    cover (started && rst_n && original_valid && original_re != 18'sd0 && original_im != 18'sd0);
  end

endmodule
