// Glitch-free processing clock mux
module ttd_clock_mux #(
  parameter int HOLD_CYCLES = 128
) (
  input  logic clk_w,
  input  logic clk_n,
  input  logic rst_n,
  input  logic select,
  output logic clk_out
);

  localparam int HOLD_WIDTH = $clog2(HOLD_CYCLES + 1);

  logic run_w;
  logic select_w;
  logic [HOLD_WIDTH-1:0] held_count;
  logic select_held;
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

  // Follow a select of pclk_n only once it has stood for HOLD_CYCLES pclk_w
  // cycles, and a select of pclk_w at once
  // pclk_w is fast enough for the sclk of either mode, so a select of pclk_n
  // can wait. At most one handover to pclk_n, and the handover back, then
  // falls into any HOLD_CYCLES cycles of pclk_w, however often mode_sel changes.
  always_ff @(posedge clk_w or negedge rst_n) begin
    if (!rst_n) begin
      held_count <= '0;
    end else if (!select_w) begin
      held_count <= '0;
    end else if (!select_held) begin
      held_count <= held_count + HOLD_WIDTH'(1);
    end
  end

  assign select_held = (held_count == HOLD_WIDTH'(HOLD_CYCLES));

  // The pclk_w side alone decides, so a select that changes during a handover
  // can never open both gates. A request to pclk_n is not withdrawn until
  // pclk_n has acknowledged it, and pclk_w opens only when pclk_n is seen idle.
  always_ff @(posedge clk_w or negedge rst_n) begin
    if (!rst_n) begin
      enable_w  <= 1'b0;
      request_n <= 1'b0;
    end else begin
      enable_w <= run_w && !select_held && !request_n && !acknowledge_w;
      if (request_n) begin
        request_n <= !acknowledge_w || select_held;
      end else begin
        request_n <= run_w && select_held && !enable_w && !acknowledge_w;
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
