// Bin sum of the four channels
module ttd_bin_sum (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [3:0]         bin_valid,
  input  logic [5:0]         bin_index [4],
  input  logic signed [17:0] bin_i [4],
  input  logic signed [17:0] bin_q [4],
  output logic               sum_valid,
  output logic               sum_first,
  output logic [5:0]         sum_index,
  output logic signed [19:0] sum_i,
  output logic signed [19:0] sum_q,
  output logic [3:0]         sum_tag
);

  localparam logic [5:0] LAST_BIN = 6'd63;

  logic signed [19:0] total_i;
  logic signed [19:0] total_q;

  // Add four bins through a 4:2 carry-save stage and one carry-propagate add
  function automatic logic signed [19:0] add_four(
    input logic signed [17:0] term0,
    input logic signed [17:0] term1,
    input logic signed [17:0] term2,
    input logic signed [17:0] term3
  );
    logic [19:0] wide0;
    logic [19:0] wide1;
    logic [19:0] wide2;
    logic [19:0] wide3;
    logic [19:0] partial_sum;
    logic [19:0] partial_carry;
    logic [19:0] save_sum;
    logic [19:0] save_carry;
    wide0 = 20'(term0);
    wide1 = 20'(term1);
    wide2 = 20'(term2);
    wide3 = 20'(term3);
    partial_sum = wide0 ^ wide1 ^ wide2;
    partial_carry = ((wide0 & wide1) | (wide0 & wide2) | (wide1 & wide2)) << 1;
    save_sum = partial_sum ^ partial_carry ^ wide3;
    save_carry = ((partial_sum & partial_carry) | (partial_sum & wide3) | (partial_carry & wide3)) << 1;
    return save_sum + save_carry;
  endfunction

  assign total_i = add_four(bin_i[0], bin_i[1], bin_i[2], bin_i[3]);
  assign total_q = add_four(bin_q[0], bin_q[1], bin_q[2], bin_q[3]);

  // Register the sum and count the frames
  // The tag steps after the last bin of a frame, so it names the block of the
  // bins in the register and not the frame that the channels read meanwhile.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_index <= '0;
      sum_i     <= '0;
      sum_q     <= '0;
      sum_tag   <= '0;
    end else begin
      sum_valid <= bin_valid[0];
      sum_first <= bin_valid[0] && (bin_index[0] == '0);
      sum_index <= bin_index[0];
      sum_i     <= total_i;
      sum_q     <= total_q;
      if (sum_valid && sum_index == LAST_BIN) begin
        sum_tag <= sum_tag + 4'd1;
      end
    end
  end

  // Check only once the reset has acted, and not the state of power-up
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  // Check that the channels deliver the same bin in the same cycle
  channel_alignment : assert property (
    @(posedge clk) disable iff (!rst_n || !checking)
    (bin_valid != '0) |->
      (bin_valid == 4'b1111) &&
      (bin_index[1] == bin_index[0]) &&
      (bin_index[2] == bin_index[0]) &&
      (bin_index[3] == bin_index[0])
  ) else $error("ttd_bin_sum: channels disagree, valid %b index %0d %0d %0d %0d",
                bin_valid, bin_index[0], bin_index[1], bin_index[2], bin_index[3]);

endmodule
