// CORDIC stage of two iterations
module ttd_cordic_stage #(
  parameter int FIRST = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               valid_in,
  input  logic [5:0]         index_in,
  input  logic signed [21:0] x_in,
  input  logic signed [21:0] y_in,
  input  logic [1:0]         negative,
  output logic               valid_out,
  output logic [5:0]         index_out,
  output logic signed [21:0] x_out,
  output logic signed [21:0] y_out
);

  logic signed [21:0] x_middle;
  logic signed [21:0] y_middle;
  logic signed [21:0] x_next;
  logic signed [21:0] y_next;

  // Turn back for a negative angle, forward otherwise
  always_comb begin
    if (negative[0]) begin
      x_middle = x_in + (y_in >>> FIRST);
      y_middle = y_in - (x_in >>> FIRST);
    end else begin
      x_middle = x_in - (y_in >>> FIRST);
      y_middle = y_in + (x_in >>> FIRST);
    end
    if (negative[1]) begin
      x_next = x_middle + (y_middle >>> (FIRST + 1));
      y_next = y_middle - (x_middle >>> (FIRST + 1));
    end else begin
      x_next = x_middle - (y_middle >>> (FIRST + 1));
      y_next = y_middle + (x_middle >>> (FIRST + 1));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
      index_out <= '0;
      x_out <= '0;
      y_out <= '0;
    end else begin
      valid_out <= valid_in;
      index_out <= index_in;
      x_out <= x_next;
      y_out <= y_next;
    end
  end

endmodule
