// Reset release stage
module ttd_reset_stage (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  // Assert at once and release at the next clock edge
  logic stage;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage <= 1'b0;
    end else begin
      stage <= 1'b1;
    end
  end

  // Hold the reset inactive during scan test
  assign rst_n = stage | test_mode;

endmodule
