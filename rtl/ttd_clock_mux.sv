// Glitch-free processing clock mux
module ttd_clock_mux #(
  parameter int HOLD_CYCLES = 128
) (
  input  logic clk_w,
  input  logic clk_n,
  input  logic run,
  input  logic select,
  output logic stopped,
  output logic clk_out
);

  localparam int HOLD_WIDTH = $clog2(HOLD_CYCLES + 1);

  logic select_w;
  logic [HOLD_WIDTH-1:0] held_count;
  logic select_held;
  logic follow_n;
  logic halt;
  logic stop;
  logic idle_seen;
  logic enable_w;
  logic acknowledge_w;
  logic request_n;
  logic enable_n;
  logic gated_w;
  logic gated_n;

  // Every register of the mux changes on its own clock alone. run comes from
  // pclk_w registers, and a stop closes each gate through the same handshake
  // as a handover, so no gate enable changes at a time that its clock does
  // not set. The registers have no reset: a stop clears them on pclk_w, and
  // the pclk_n synchronizer follows the request that the stop withdraws.

  // Synchronize the select
  ttd_sync #(
    .WIDTH (1)
  ) u_sync_w (
    .clk   (clk_w),
    .rst_n (1'b1),
    .d     (select),
    .q     (select_w)
  );

  // Hold a stop until both gates are closed
  // A stop that run withdraws early still closes both gates and reports
  // stopped for at least one cycle, so the processing domain is always cleared.
  always_ff @(posedge clk_w) begin
    halt <= !run || (halt && !stopped);
  end

  assign stop = !run || halt;

  // Follow a select of pclk_n only once it has stood for HOLD_CYCLES pclk_w
  // cycles, and a select of pclk_w at once
  // pclk_w is fast enough for the sclk of either mode, so a select of pclk_n
  // can wait. At most one handover to pclk_n, and the handover back, then
  // falls into any HOLD_CYCLES cycles of pclk_w, however often mode_sel changes.
  always_ff @(posedge clk_w) begin
    if (stop || !select_w) begin
      held_count  <= '0;
      select_held <= 1'b0;
    end else begin
      if (!select_held) begin
        held_count <= held_count + HOLD_WIDTH'(1);
      end
      if (held_count == HOLD_WIDTH'(HOLD_CYCLES - 1)) begin
        select_held <= 1'b1;
      end
    end
  end

  // A select that fell in the cycle in which the hold completed starts no handover
  assign follow_n = select_held && select_w;

  // Open the pclk_w gate at the second edge after the pclk_n enable is low
  // The first stage takes the pclk_n enable, and the gate's enable register is
  // the second, so the gate opens one pclk_w cycle sooner than behind a
  // synchronizer and a register. The other terms are pclk_w registers.
  always_ff @(posedge clk_w) begin
    idle_seen <= !enable_n;
    enable_w  <= idle_seen && !stop && !stopped && !follow_n && !request_n;
  end

  // Acknowledge the pclk_n enable on pclk_w
  ttd_sync #(
    .WIDTH (1)
  ) u_sync_ack (
    .clk   (clk_w),
    .rst_n (1'b1),
    .d     (enable_n),
    .q     (acknowledge_w)
  );

  // Request pclk_n at the edge at which the pclk_w gate closes
  // The pclk_w side alone decides, so a select that changes during a handover
  // can never open both gates: the pclk_n enable rises two pclk_n edges after
  // the request, long after the last pclk_w pulse has ended. A request is not
  // withdrawn until pclk_n has acknowledged it, and the pclk_w gate opens only
  // when the pclk_n enable is seen low.
  always_ff @(posedge clk_w) begin
    if (request_n) begin
      request_n <= !acknowledge_w || (follow_n && !stop);
    end else begin
      request_n <= follow_n && !stop && !stopped && !acknowledge_w;
    end
  end

  // Report the root stopped once both gates are closed and pclk_n is seen idle
  always_ff @(posedge clk_w) begin
    stopped <= stop && !enable_w && !request_n && !acknowledge_w;
  end

  // Follow the request on pclk_n
  ttd_sync #(
    .WIDTH (1)
  ) u_sync_n (
    .clk   (clk_n),
    .rst_n (1'b1),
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
