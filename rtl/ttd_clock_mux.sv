// Glitch-free processing clock mux
module ttd_clock_mux #(
  parameter int HOLD_CYCLES = 128
) (
  input  logic clk_w,
  input  logic clk_n,
  input  logic stop_request,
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
  logic halt_seen;
  logic idle_gate;
  logic idle_request;
  logic idle_n;
  logic hold_w;
  logic request_n;
  logic request_seen;
  logic halt_n;
  logic closed_n;
  logic gated_w;
  logic gated_n;

  // Every register of the mux changes on its own clock alone, and none has a
  // reset. A stop closes the pclk_w gate on pclk_w and the pclk_n gate on
  // pclk_n. The stop state and both closed gates are stored as ones, so a
  // start from all ones is a stopped mux.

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
  // A stop that stop_request withdraws early still closes both gates and
  // reports stopped for at least one cycle, so the processing domain is
  // always cleared.
  always_ff @(posedge clk_w) begin
    halt <= stop_request || (halt && !stopped);
  end

  assign stop = stop_request || halt;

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

  // Take the closed pclk_n gate on pclk_w, three times
  // The first stage of the pclk_w gate's synchronizer and that of the request's
  // feed the gate's hold register and the request register, which are their
  // second stages, so both act one pclk_w cycle sooner than behind a
  // synchronizer and a register. The other terms are pclk_w registers.
  always_ff @(posedge clk_w) begin
    idle_gate    <= closed_n;
    idle_request <= closed_n;
  end

  ttd_sync #(
    .WIDTH (1)
  ) u_sync_idle (
    .clk   (clk_w),
    .rst_n (1'b1),
    .d     (closed_n),
    .q     (idle_n)
  );

  // Open the pclk_w gate only while pclk_n is seen closed and nothing asks for it
  always_ff @(posedge clk_w) begin
    hold_w <= !(idle_gate && !stop && !stopped && !follow_n && !request_n);
  end

  // Request pclk_n at the edge at which the pclk_w gate closes
  // The pclk_w side alone decides, so a select that changes during a handover
  // can never open both gates: the pclk_n gate opens two pclk_n edges after the
  // request, long after the last pclk_w pulse has ended. A request is withdrawn
  // once pclk_n is seen open, or under a stop once pclk_n has taken the halt,
  // and the pclk_w gate opens only when pclk_n is seen closed.
  always_ff @(posedge clk_w) begin
    if (request_n) begin
      request_n <= stop ? !halt_seen : (idle_request || follow_n);
    end else begin
      request_n <= !stop && !stopped && follow_n && idle_n;
    end
  end

  // Report the root stopped once both gates are closed
  always_ff @(posedge clk_w) begin
    stopped <= stop && hold_w && !request_n && idle_n;
  end

  // Pass the halt to pclk_n, and back as its acknowledge
  ttd_sync #(
    .WIDTH (1)
  ) u_sync_halt (
    .clk   (clk_n),
    .rst_n (1'b1),
    .d     (halt),
    .q     (halt_n)
  );

  ttd_sync #(
    .WIDTH (1)
  ) u_sync_halted (
    .clk   (clk_w),
    .rst_n (1'b1),
    .d     (halt_n),
    .q     (halt_seen)
  );

  // Follow the request on pclk_n, and close on a halt
  always_ff @(posedge clk_n) begin
    request_seen <= request_n;
    closed_n     <= !(request_seen && !halt_n);
  end

  // Gate both clocks and merge them
  ttd_clock_gate u_gate_w (
    .clk         (clk_w),
    .enable      (!hold_w),
    .test_enable (1'b0),
    .gated_clk   (gated_w)
  );

  ttd_clock_gate u_gate_n (
    .clk         (clk_n),
    .enable      (!closed_n),
    .test_enable (1'b0),
    .gated_clk   (gated_n)
  );

  sg13g2_or2_1 u_or (
    .A (gated_w),
    .B (gated_n),
    .X (clk_out)
  );

endmodule
