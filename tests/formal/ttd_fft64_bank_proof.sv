// FFT against its copy with an unreset bank counter, banked stages taken as proved
module ttd_fft64_bank_proof #(
  parameter int RESET_EDGES = 2
) (
  input logic               clk,
  input logic               rst_n,
  input logic               in_valid,
  input logic               in_first,
  input logic signed [15:0] in_re,
  input logic signed [15:0] in_im
);

  logic               original_valid;
  logic               original_first;
  logic [5:0]         original_index;
  logic signed [17:0] original_re;
  logic signed [17:0] original_im;
  logic               changed_valid;
  logic               changed_first;
  logic [5:0]         changed_index;
  logic signed [17:0] changed_re;
  logic signed [17:0] changed_im;
  logic               started = 1'b0;
  logic [2:0]         low_edges = 3'd0;
  logic [2:0]         offset;
  logic [2:0]         previous_offset;
  logic [2:0]         offset1;
  logic [2:0]         offset2;
  logic [1:0]         offset3;
  logic [2:0]         previous_offset1;
  logic [2:0]         previous_offset2;
  logic [1:0]         previous_offset3;
  logic               previous_valid = 1'b0;
  logic               previous_rst_n = 1'b0;
  logic [2:0]         previous_select;

  ttd_fft64 u_original (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (original_valid),
    .out_first (original_first),
    .out_index (original_index),
    .out_re    (original_re),
    .out_im    (original_im)
  );

  ttd_fft64_changed u_changed (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (changed_valid),
    .out_first (changed_first),
    .out_index (changed_index),
    .out_re    (changed_re),
    .out_im    (changed_im)
  );

  // The copy's counter runs ahead of the original's by a constant between resets
  assign offset = u_changed.bank_select - u_original.bank_select;
  assign offset1 = u_changed.u_stage1.bank_select - u_original.u_stage1.bank_select;
  assign offset2 = u_changed.u_stage2.bank_select - u_original.u_stage2.bank_select;
  assign offset3 = u_changed.u_stage3.bank_select - u_original.u_stage3.bank_select;

  // Keep the step count and the previous step for the checks
  always_ff @(posedge clk) begin
    started <= 1'b1;
    low_edges <= rst_n ? 3'd0 : (low_edges == 3'd7 ? 3'd7 : low_edges + 3'd1);
    previous_valid <= in_valid;
    previous_rst_n <= rst_n;
    previous_select <= u_original.bank_select;
    previous_offset <= offset;
    previous_offset1 <= offset1;
    previous_offset2 <= offset2;
    previous_offset3 <= offset3;
  end

// Compare one signal of both copies
`define SAME(path) assert (u_changed.path == u_original.path);

  always_comb begin
    // Start in reset and hold every reset for RESET_EDGES edges
    if (!started) assume (!rst_n);
    if (rst_n && low_edges != 3'd0) assume (low_edges >= 3'(RESET_EDGES));

`ifdef COUNTERS
    // The copy's frame position and fill count follow the original's, and the offset
    // between the bank selects of each banked stage changes only while the reset is asserted
    if (started) begin
      `SAME(count)
      `SAME(fill)
    end
    if (started && previous_rst_n && rst_n) begin
      assert (offset == previous_offset);
      assert (offset1 == previous_offset1);
      assert (offset2 == previous_offset2);
      assert (offset3 == previous_offset3);
    end
`else
    // Every output agrees
    if (started) begin
      assert (changed_valid == original_valid);
      assert (changed_first == original_first);
      assert (changed_index == original_index);
      assert (changed_re == original_re);
      assert (changed_im == original_im);
    end

    // The banked stages of both copies see the same inputs, as the stage proofs assume
    if (started) begin
      `SAME(u_stage1.combine)
      `SAME(u_stage1.rotate)
      `SAME(u_stage1.in_re)
      `SAME(u_stage1.in_im)
      `SAME(u_stage2.combine)
      `SAME(u_stage2.rotate)
      `SAME(u_stage2.in_re)
      `SAME(u_stage2.in_im)
      `SAME(u_stage3.combine)
      `SAME(u_stage3.rotate)
      `SAME(u_stage3.in_re)
      `SAME(u_stage3.in_im)
    end
`endif

    // Check the model's clock gate: the counter steps on valid cycles alone
    if (started && previous_rst_n && rst_n) begin
      assert (u_original.bank_select == previous_select + 3'(previous_valid));
    end

    // Reach a valid first bin after a reset in which the copy's counter moved
    if (started) cover (rst_n && original_first && original_valid && offset != 3'd0);
  end

endmodule
