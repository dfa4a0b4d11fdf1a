// Configuration FIFO through a reversed handover
`timescale 1ps/1ps
module config_fifo_reversal_tb #(
  parameter int DEPTH = 16
);

  logic        pclk_w = 1'b0;
  logic        pclk_n = 1'b0;
  logic        sclk = 1'b0;
  logic        sclk_fast = 1'b0;
  logic        prst_n = 1'b0;
  logic        stop_request = 1'b1;
  logic        stopped;
  logic        mode_sel = 1'b0;
  logic        root;
  logic        wr_rst_n = 1'b0;
  logic        rd_rst_n = 1'b0;
  logic [44:0] data = '0;
  logic        rd_valid;
  logic [44:0] rd_data;
  logic [44:0] expected = '0;
  int          drops = 0;
  int          errors = 0;
  int          pops = 0;
  real         w_phase;
  real         n_phase;
  real         s_phase;
  real         fall_ns;

  // Start the root from a stop on pclk_w, as the clocking block does after a reset
  always @(posedge pclk_w) stop_request <= !prst_n;

  ttd_clock_mux u_mux (
    .clk_w        (pclk_w),
    .clk_n        (pclk_n),
    .stop_request (stop_request),
    .select       (mode_sel),
    .stopped      (stopped),
    .clk_out      (root)
  );

  ttd_async_fifo #(
    .WIDTH (45),
    .DEPTH (DEPTH)
  ) u_fifo (
    .scan_en  (1'b0),
    .wr_clk   (sclk),
    .wr_rst_n (wr_rst_n),
    .wr_valid (1'b1),
    .wr_data  (data),
    .rd_clk   (root),
    .rd_rst_n (rd_rst_n),
    .rd_ready (1'b1),
    .rd_valid (rd_valid),
    .rd_data  (rd_data)
  );

  // Take the phases and the fall of mode_sel from the run
  initial begin
    if (!$value$plusargs("w_phase=%f", w_phase)) w_phase = 6.27;
    if (!$value$plusargs("n_phase=%f", n_phase)) n_phase = 8.28;
    if (!$value$plusargs("s_phase=%f", s_phase)) s_phase = 11.30;
    if (!$value$plusargs("fall=%f", fall_ns)) fall_ns = 1462.92;
  end

  // Run the clocks of the specification's grade, sclk at its mode N rate until the switch back
  initial begin
    #(w_phase * 1000.0);
    forever begin
      pclk_w = 1'b1;
      #3750;
      pclk_w = 1'b0;
      #3750;
    end
  end

  initial begin
    #(n_phase * 1000.0);
    forever begin
      pclk_n = 1'b1;
      #5625;
      pclk_n = 1'b0;
      #5625;
    end
  end

  initial begin
    #(s_phase * 1000.0);
    forever begin
      sclk = 1'b1;
      if (sclk_fast) #5625; else #8437.5;
      sclk = 1'b0;
      if (sclk_fast) #5625; else #8437.5;
    end
  end

  // Release the resets, select pclk_n at 500 ns, reverse it near the end of the hold and raise sclk in the next slot
  initial begin
    #100000 prst_n = 1'b1;
    #150000 rd_rst_n = 1'b1;
    #20000 wr_rst_n = 1'b1;
    #230000 mode_sel = 1'b1;
    #((fall_ns - 500.0) * 1000.0) mode_sel = 1'b0;
    @(posedge sclk);
    sclk_fast = 1'b1;
    #2000000;
    if (commit_ns < 0.0) $display("fall %0.2f ns: no handover started", fall_ns);
    else $display("fall %0.2f ns: handover started at %0.2f ns, %0d pclk_n pulses before the return", fall_ns, commit_ns,
                  pulses_n);
    $display("fall %0.2f ns: %0d requests read, %0d dropped, %0d out of order", fall_ns, pops, drops, errors);
    if (drops != 0 || errors != 0 || pops == 0) $display("FAIL  fall %0.2f ns", fall_ns);
    else $display("PASS  fall %0.2f ns", fall_ns);
    $finish;
  end

  // Note the start of the handover and the pclk_n pulses that it gives
  real commit_ns = -1.0;
  int  pulses_n = 0;

  always @(posedge u_mux.request_n) if (commit_ns < 0.0) commit_ns = $realtime / 1000.0;
  always @(posedge u_mux.gated_n) pulses_n++;

  // Push a request in every slot, as a header in every slot does
  always @(posedge sclk) begin
    if (wr_rst_n) begin
      if (u_fifo.wr_full) begin
        drops++;
      end else begin
        data <= data + 45'd1;
      end
    end
  end

  // Read one request a root cycle and check the order
  always @(posedge root) begin
    if (rd_rst_n && rd_valid) begin
      if (rd_data != expected) errors++;
      expected <= expected + 45'd1;
      pops++;
    end
  end

endmodule
