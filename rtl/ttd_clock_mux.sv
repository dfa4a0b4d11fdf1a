// Glitch-free processing clock mux
module ttd_clock_mux (
  input  logic clk_w,
  input  logic clk_n,
  input  logic rst_n,
  input  logic select,
  output logic clk_out
);

  logic run_w;
  logic select_w;
  logic acknowledge_w;
  logic enable_w;
  logic request_n;
  logic enable_n;
  logic gated_w;
  logic gated_n;

  // Synchronize the select, the start after reset and the pclk_n enable
  ttd_sync #(
    .WIDTH (3)
  ) u_sync_w (
    .clk   (clk_w),
    .rst_n (rst_n),
    .d     ({1'b1, select, enable_n}),
    .q     ({run_w, select_w, acknowledge_w})
  );

  // The pclk_w side alone decides, so a select that changes during a handover
  // can never open both gates. A request to pclk_n is not withdrawn until
  // pclk_n has acknowledged it, and pclk_w opens only when pclk_n is seen idle.
  always_ff @(posedge clk_w or negedge rst_n) begin
    if (!rst_n) begin
      enable_w  <= 1'b0;
      request_n <= 1'b0;
    end else begin
      enable_w <= run_w && !select_w && !request_n && !acknowledge_w;
      if (request_n) begin
        request_n <= !acknowledge_w || select_w;
      end else begin
        request_n <= run_w && select_w && !enable_w && !acknowledge_w;
      end
    end
  end

  // Follow the request on pclk_n
  ttd_sync #(
    .WIDTH (1)
  ) u_sync_n (
    .clk   (clk_n),
    .rst_n (rst_n),
    .d     (request_n),
    .q     (enable_n)
  );

  // Gate both clocks and merge them
  ttd_clock_gate u_gate_w (
    .clk         (clk_w),
    .enable      (enable_w),
    .test_enable (1'b0),
    .gated_clk   (gated_w)
  );

  ttd_clock_gate u_gate_n (
    .clk         (clk_n),
    .enable      (enable_n),
    .test_enable (1'b0),
    .gated_clk   (gated_n)
  );

  sg13g2_or2_1 u_or (
    .A (gated_w),
    .B (gated_n),
    .X (clk_out)
  );

endmodule
