// Clock mux pulse test
`timescale 1ps / 1ps

module clock_mux_test;

  localparam int HALF_W = 3750;
  localparam int HALF_N = 5625;
  localparam int MIN_PULSE = 3750;
  localparam int SELECT_CHANGES = 4000;
  localparam int HOLD_TIME = 128 * 2 * HALF_W;

  logic clk_w = 1'b0;
  logic clk_n = 1'b0;
  logic rst_n = 1'b0;
  logic select = 1'b0;
  logic clk_out;

  int     phase_w;
  int     phase_n;
  int     pulses = 0;
  int     errors = 0;
  int     shortest_high = 1000000;
  int     shortest_low = 1000000;
  longint last_edge = -1;
  bit     checking = 1'b0;

  ttd_clock_mux u_dut (
    .clk_w   (clk_w),
    .clk_n   (clk_n),
    .rst_n   (rst_n),
    .select  (select),
    .clk_out (clk_out)
  );

  // Run both clocks from random phases
  initial begin
    phase_w = $urandom_range(1, 2 * HALF_W);
    phase_n = $urandom_range(1, 2 * HALF_N);
    #(phase_w);
    forever #(HALF_W) clk_w = !clk_w;
  end

  initial begin
    #(phase_n);
    forever #(HALF_N) clk_n = !clk_n;
  end

  // Measure every pulse of the output
  always @(clk_out) begin
    if (checking && last_edge >= 0) begin
      longint width;
      width = $time - last_edge;
      if (clk_out) begin
        shortest_low = (width < shortest_low) ? int'(width) : shortest_low;
      end else begin
        shortest_high = (width < shortest_high) ? int'(width) : shortest_high;
        pulses++;
      end
      if (width < MIN_PULSE) begin
        errors++;
        $display("clock_mux_test: %0s pulse of %0d ps at %0t", clk_out ? "low" : "high", width, $time);
      end
    end
    last_edge = $time;
  end

  // Check that a steady select gives the selected clock, after the wait given in ps
  task automatic check_follows(input logic expected_select, input int wait_time = 200000 + HOLD_TIME);
    int high_time;
    #(wait_time);
    @(posedge clk_out);
    high_time = 0;
    fork
      begin
        @(negedge clk_out);
      end
      begin
        forever begin
          #(1);
          high_time++;
        end
      end
    join_any
    disable fork;
    if (high_time != (expected_select ? HALF_N : HALF_W)) begin
      errors++;
      $display("clock_mux_test: select %0d gives a high time of %0d ps", expected_select, high_time);
    end
  endtask

  initial begin
    $display("clock_mux_test: phases %0d and %0d ps", phase_w, phase_n);
    checking = 1'b1;
    #(20000);
    rst_n = 1'b1;

    // Follow a slow select in both directions, to pclk_n only after the hold
    check_follows(1'b0);
    select = 1'b1;
    check_follows(1'b0, HOLD_TIME - 20 * HALF_W);
    check_follows(1'b1);
    select = 1'b0;
    check_follows(1'b0);
    $display("clock_mux_test: slow switches done");

    // Toggle the select at random, often faster than a handover
    for (int change = 0; change < SELECT_CHANGES; change++) begin
      case ($urandom_range(0, 3))
        0: #($urandom_range(1, 2000));
        1: #($urandom_range(1, 20000));
        2: #($urandom_range(20000, 80000));
        default: #($urandom_range(1, 200));
      endcase
      select = !select;
      if (change % 1000 == 999) begin
        $display("clock_mux_test: %0d select changes, %0d pulses", change + 1, pulses);
      end
    end

    // Reset in the middle of traffic and restart on each clock
    for (int round = 0; round < 20; round++) begin
      #($urandom_range(1, 30000));
      rst_n = 1'b0;
      select = $urandom_range(0, 1);
      #($urandom_range(1, 30000));
      rst_n = 1'b1;
      #($urandom_range(1, 40000));
      select = $urandom_range(0, 1);
    end
    check_follows(select);
    $display("clock_mux_test: reset rounds done");

    $display("clock_mux_test: %0d pulses, shortest high %0d ps, shortest low %0d ps", pulses, shortest_high, shortest_low);
    if (errors == 0) begin
      $display("clock_mux_test: PASS");
    end else begin
      $display("clock_mux_test: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
