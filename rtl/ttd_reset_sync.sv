// Reset synchronizer
module ttd_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic sync_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  // Assert at once on the own reset, and through both stages on the other domain's.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= sync_rst_n;
      stage2 <= stage1;
    end
  end

  // Hold the reset inactive during scan test
  assign rst_n = stage2 | test_mode;

endmodule
