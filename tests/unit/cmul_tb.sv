// Complex multiply unit testbench
`timescale 1ns / 1ps
module cmul_tb;

  // Operand widths of one instance, the calibration's unless given
`ifdef IFFT_WIDTHS
  localparam int A_WIDTH = 19;
  localparam int OUT_WIDTH = 19;
`else
  localparam int A_WIDTH = 18;
  localparam int OUT_WIDTH = 18;
`endif
  localparam int B_WIDTH = 16;
  localparam int SHIFT = 14;
  localparam int RANDOM_CYCLES = 200000;

  // The pre-adder of the data input can be cut by one bit to show that the bench sees it
`ifdef NARROW_PRE_ADD
  localparam int A_SUM_WIDTH = A_WIDTH;
`else
  localparam int A_SUM_WIDTH = A_WIDTH + 1;
`endif

  localparam logic signed [A_WIDTH-1:0] A_MAX = {1'b0, {(A_WIDTH - 1){1'b1}}};
  localparam logic signed [A_WIDTH-1:0] A_MIN = {1'b1, {(A_WIDTH - 1){1'b0}}};
  localparam logic signed [B_WIDTH-1:0] B_MAX = {1'b0, {(B_WIDTH - 1){1'b1}}};
  localparam logic signed [B_WIDTH-1:0] B_MIN = {1'b1, {(B_WIDTH - 1){1'b0}}};
  localparam logic signed [OUT_WIDTH-1:0] OUT_MAX = {1'b0, {(OUT_WIDTH - 1){1'b1}}};
  localparam logic signed [OUT_WIDTH-1:0] OUT_MIN = {1'b1, {(OUT_WIDTH - 1){1'b0}}};

  logic                          clk;
  logic                          rst_n;
  logic signed [A_WIDTH-1:0]     a_re;
  logic signed [A_WIDTH-1:0]     a_im;
  logic signed [A_SUM_WIDTH-1:0] a_sum_narrow;
  logic signed [A_WIDTH:0]       a_sum;
  logic signed [B_WIDTH-1:0]     b_re;
  logic signed [B_WIDTH-1:0]     b_im;
  logic signed [B_WIDTH:0]       b_sum;
  logic signed [B_WIDTH:0]       b_difference;
  logic signed [OUT_WIDTH-1:0]   four_re;
  logic signed [OUT_WIDTH-1:0]   four_im;
  logic signed [OUT_WIDTH-1:0]   three_re;
  logic signed [OUT_WIDTH-1:0]   three_im;

  // Pre-adders as the callers form them
  assign a_sum_narrow = A_SUM_WIDTH'(a_re) + A_SUM_WIDTH'(a_im);
  assign a_sum = (A_WIDTH + 1)'(a_sum_narrow);
  assign b_sum = (B_WIDTH + 1)'(b_re) + (B_WIDTH + 1)'(b_im);
  assign b_difference = (B_WIDTH + 1)'(b_im) - (B_WIDTH + 1)'(b_re);

  cmul_four_product #(
    .A_WIDTH   (A_WIDTH),
    .B_WIDTH   (B_WIDTH),
    .OUT_WIDTH (OUT_WIDTH),
    .SHIFT     (SHIFT)
  ) u_four (
    .clk   (clk),
    .rst_n (rst_n),
    .a_re  (a_re),
    .a_im  (a_im),
    .b_re  (b_re),
    .b_im  (b_im),
    .p_re  (four_re),
    .p_im  (four_im)
  );

  ttd_cmul #(
    .A_WIDTH   (A_WIDTH),
    .B_WIDTH   (B_WIDTH),
    .OUT_WIDTH (OUT_WIDTH),
    .SHIFT     (SHIFT)
  ) u_three (
    .clk          (clk),
    .rst_n        (rst_n),
    .a_re         (a_re),
    .a_im         (a_im),
    .a_sum        (a_sum),
    .b_re         (b_re),
    .b_sum        (b_sum),
    .b_difference (b_difference),
    .p_re         (three_re),
    .p_im         (three_im)
  );

  initial clk = 1'b0;
  always #3.333 clk = ~clk;

  int cycles;
  int failed;
  int saturated_high;
  int saturated_low;
  int ties;
  logic signed [A_WIDTH-1:0] a_values [8];
  logic signed [B_WIDTH-1:0] b_values [8];

  // Compare both forms in every cycle after reset
  always @(negedge clk) begin
    if (rst_n) begin
      cycles++;
      if (three_re !== four_re || three_im !== four_im) begin
        failed++;
        if (failed <= 10) begin
          $display("cmul_tb: ERROR cycle %0d: three products give (%0d, %0d), four give (%0d, %0d)",
                   cycles, three_re, three_im, four_re, four_im);
        end
      end
      if (four_re == OUT_MAX || four_im == OUT_MAX) begin
        saturated_high++;
      end
      if (four_re == OUT_MIN || four_im == OUT_MIN) begin
        saturated_low++;
      end
    end
  end

  // Apply one operand set for a cycle
  task automatic apply(input logic signed [A_WIDTH-1:0] ar, input logic signed [A_WIDTH-1:0] ai,
                       input logic signed [B_WIDTH-1:0] br, input logic signed [B_WIDTH-1:0] bi);
    a_re = ar;
    a_im = ai;
    b_re = br;
    b_im = bi;
    @(posedge clk);
    #0.1;
  endtask

  // Pick an operand from the edges or at random
  function automatic logic signed [A_WIDTH-1:0] pick_a();
    int choice = $urandom_range(3);
    if (choice == 0) begin
      return a_values[$urandom_range(7)];
    end else if (choice == 1) begin
      return A_WIDTH'($signed(A_WIDTH'($urandom)) >>> 3);
    end
    return A_WIDTH'($urandom);
  endfunction

  function automatic logic signed [B_WIDTH-1:0] pick_b();
    int choice = $urandom_range(3);
    if (choice == 0) begin
      return b_values[$urandom_range(7)];
    end else if (choice == 1) begin
      return B_WIDTH'($signed(B_WIDTH'($urandom)) >>> 3);
    end
    return B_WIDTH'($urandom);
  endfunction

  initial begin
    a_values = '{A_MIN, A_MIN + 1, -1, 0, 1, A_MAX - 1, A_MAX, A_WIDTH'(1 <<< (SHIFT - 1))};
    b_values = '{B_MIN, B_MIN + 1, -1, 0, 1, B_MAX - 1, B_MAX, B_WIDTH'(1 <<< (SHIFT - 1))};
    rst_n = 1'b0;
    a_re = '0;
    a_im = '0;
    b_re = '0;
    b_im = '0;
    repeat (3) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    // Run every combination of edge operands
    $display("cmul_tb: A_WIDTH %0d, pre-adder %0d bits, edge operands", A_WIDTH, A_SUM_WIDTH);
    foreach (a_values[i]) begin
      foreach (a_values[j]) begin
        foreach (b_values[k]) begin
          foreach (b_values[l]) begin
            apply(a_values[i], a_values[j], b_values[k], b_values[l]);
          end
        end
      end
    end

    // Run ties of the rounding, positive and negative, on either product
    $display("cmul_tb: rounding ties");
    for (int n = -8; n <= 8; n++) begin
      apply(A_WIDTH'(n * (1 <<< (SHIFT - 1))), 0, 1, 0);
      apply(0, A_WIDTH'(n * (1 <<< (SHIFT - 1))), 0, 1);
      apply(A_WIDTH'(n * (1 <<< (SHIFT - 1)) + 1), 0, 1, 0);
      apply(A_WIDTH'(n * (1 <<< (SHIFT - 1)) - 1), 0, 1, 0);
      apply(0, A_WIDTH'(n * (1 <<< (SHIFT - 1))), -1, 0);
      ties += 5;
    end

    // Run random operands, with edges mixed in
    $display("cmul_tb: %0d random cycles", RANDOM_CYCLES);
    for (int n = 0; n < RANDOM_CYCLES; n++) begin
      apply(pick_a(), pick_a(), pick_b(), pick_b());
    end
    apply(0, 0, 0, 0);
    apply(0, 0, 0, 0);

    $display("cmul_tb: %0d cycles compared, %0d with a high limit, %0d with a low limit, %0d rounding cases",
             cycles, saturated_high, saturated_low, ties);
    if (saturated_high == 0 || saturated_low == 0) begin
      $error("cmul_tb: a saturation limit was never reached");
      failed++;
    end
    if (failed == 0) begin
      $display("cmul_tb: PASS");
    end else begin
      $error("cmul_tb: FAIL, %0d cycles differ", failed);
    end
    $finish;
  end

endmodule
