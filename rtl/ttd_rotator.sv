// Phase rotator
module ttd_rotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               bin_valid,
  input  logic [5:0]         bin_index,
  input  logic [12:0]        delay,
  input  logic signed [17:0] cal_re,
  input  logic signed [17:0] cal_im,
  output logic               out_valid,
  output logic [5:0]         out_index,
  output logic signed [17:0] out_re,
  output logic signed [17:0] out_im
);

  localparam int STAGES = 8;
  localparam int GAIN_WIDTH = 38;
  localparam logic [GAIN_WIDTH-1:0] GAIN_ROUND = GAIN_WIDTH'(65539);

  // Angle of iteration i in units of 2^-20 turn
  localparam logic signed [19:0] ANGLE [16] = '{
    20'sd131072, 20'sd77376, 20'sd40884, 20'sd20753, 20'sd10417, 20'sd5213, 20'sd2607, 20'sd1304,
    20'sd652, 20'sd326, 20'sd163, 20'sd81, 20'sd41, 20'sd20, 20'sd10, 20'sd5
  };

  logic                       early_valid [4];
  logic [5:0]                 early_index [4];
  logic [12:0]                early_delay;
  logic signed [6:0]          negated_bin;
  logic [13:0]                phase_product;
  logic [13:0]                phase;
  logic signed [19:0]         angle [STAGES];
  logic [1:0]                 angle_negative [1:STAGES-1];
  logic [1:0]                 negative [1:STAGES-1];
  logic [1:0]                 quadrant [2];
  logic                       last_negative [2];
  logic signed [19:0]         angle_start;
  logic signed [19:0]         rotated_sum;
  logic signed [19:0]         rotated_difference;
  logic signed [19:0]         rotated_negated_sum;
  logic signed [19:0]         rotated_negated_difference;
  logic signed [19:0]         first_x;
  logic signed [19:0]         first_y;
  logic                       stage_valid [STAGES];
  logic [5:0]                 stage_index [STAGES];
  logic signed [21:0]         stage_x [STAGES];
  logic signed [21:0]         stage_y [STAGES];
  logic signed [21:0]         final_x;
  logic signed [21:0]         final_y;
  logic                       gain_valid;
  logic [5:0]                 gain_index;
  logic [GAIN_WIDTH-1:0]      gain_sum_x;
  logic [GAIN_WIDTH-1:0]      gain_carry_x;
  logic [GAIN_WIDTH-1:0]      gain_sum_y;
  logic [GAIN_WIDTH-1:0]      gain_carry_y;
  // The bits below 17 are dropped after rounding
  /* verilator lint_off UNUSEDSIGNAL */
  logic [GAIN_WIDTH-1:0]      total_x;
  logic [GAIN_WIDTH-1:0]      total_y;
  /* verilator lint_on UNUSEDSIGNAL */

  // Add three vectors into a sum and a carry vector
  function automatic logic [2*GAIN_WIDTH-1:0] compress(input logic [GAIN_WIDTH-1:0] a,
                                                       input logic [GAIN_WIDTH-1:0] b,
                                                       input logic [GAIN_WIDTH-1:0] c);
    logic [GAIN_WIDTH-1:0] sum;
    logic [GAIN_WIDTH-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {sum, carry};
  endfunction

  // Reduce value times 19898 plus the rounding constant to two vectors.
  // 19898 is 2^14 + 2^12 - 2^9 - 2^6 - 2^3 + 2^1, and each negated term adds one to the constant.
  function automatic logic [2*GAIN_WIDTH-1:0] gain_terms(input logic signed [21:0] value);
    logic [GAIN_WIDTH-1:0] extended;
    logic [GAIN_WIDTH-1:0] sum_a;
    logic [GAIN_WIDTH-1:0] carry_a;
    logic [GAIN_WIDTH-1:0] sum_b;
    logic [GAIN_WIDTH-1:0] carry_b;
    logic [GAIN_WIDTH-1:0] sum_c;
    logic [GAIN_WIDTH-1:0] carry_c;
    logic [GAIN_WIDTH-1:0] sum_d;
    logic [GAIN_WIDTH-1:0] carry_d;
    extended = GAIN_WIDTH'(value);
    {sum_a, carry_a} = compress(extended << 14, extended << 12, ~(extended << 9));
    {sum_b, carry_b} = compress(~(extended << 6), ~(extended << 3), extended << 1);
    {sum_c, carry_c} = compress(sum_a, carry_a, sum_b);
    {sum_d, carry_d} = compress(carry_b, GAIN_ROUND, sum_c);
    return compress(carry_c, sum_d, carry_d);
  endfunction

  // Saturate to 18 bits
  function automatic logic signed [17:0] limit(input logic signed [20:0] shifted);
    if (shifted > 21'sd131071) begin
      return 18'sd131071;
    end else if (shifted < -21'sd131072) begin
      return -18'sd131072;
    end
    return shifted[17:0];
  endfunction

  // Carry bin, index and delay until the calibrated bin arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        early_valid[i] <= 1'b0;
        early_index[i] <= '0;
      end
      early_delay <= '0;
    end else begin
      early_valid[0] <= bin_valid;
      early_index[0] <= bin_index;
      early_delay <= delay;
      for (int i = 1; i < 4; i++) begin
        early_valid[i] <= early_valid[i-1];
        early_index[i] <= early_index[i-1];
      end
    end
  end

  // Form the phase (-k d) mod 16384 for the signed bin k, in 14-bit arithmetic
  assign negated_bin = -7'(signed'(early_index[0]));
  assign phase_product = negated_bin * signed'({1'b0, early_delay});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase_product;
    end
  end

  // Start the angle path with z1, since z0 = 64 p[11:0] is never negative
  assign angle_start = signed'({2'b00, phase[11:0], 6'd0}) - ANGLE[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle[0] <= '0;
      quadrant[0] <= '0;
    end else begin
      angle[0] <= angle_start;
      quadrant[0] <= phase[13:12];
    end
  end

  // Decide two iteration signs a stage ahead of the vector path.
  // The first step only decides the second sign, by comparing with its angle, and both outcomes of the
  // second step are added in parallel, so the stage holds one add and a select.
  for (genvar m = 1; m < STAGES; m++) begin : g_angle
    logic               first_negative;
    logic               second_negative;
    logic signed [19:0] next_up;
    logic signed [19:0] next_down;

    assign first_negative = angle[m-1][19];
    assign next_up = first_negative ? angle[m-1] + (ANGLE[2*m-1] + ANGLE[2*m])
                                    : angle[m-1] - (ANGLE[2*m-1] - ANGLE[2*m]);
    assign next_down = first_negative ? angle[m-1] + (ANGLE[2*m-1] - ANGLE[2*m])
                                      : angle[m-1] - (ANGLE[2*m-1] + ANGLE[2*m]);
    assign second_negative = first_negative ? angle[m-1] < -ANGLE[2*m-1] : angle[m-1] < ANGLE[2*m-1];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        angle[m] <= '0;
        angle_negative[m] <= '0;
      end else begin
        angle[m] <= second_negative ? next_up : next_down;
        angle_negative[m] <= {second_negative, first_negative};
      end
    end
  end

  // Hold each sign pair one more cycle to meet its vector stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quadrant[1] <= '0;
      for (int m = 1; m < STAGES; m++) begin
        negative[m] <= '0;
      end
      last_negative[0] <= 1'b0;
      last_negative[1] <= 1'b0;
    end else begin
      quadrant[1] <= quadrant[0];
      for (int m = 1; m < STAGES; m++) begin
        negative[m] <= angle_negative[m];
      end
      last_negative[0] <= angle[STAGES-1][19];
      last_negative[1] <= last_negative[0];
    end
  end

  // Quarter turn and iteration 0 together: z0 is never negative, so (x1, y1) = 4 (X - Y, X + Y)
  assign rotated_sum = 20'(cal_re) + 20'(cal_im);
  assign rotated_difference = 20'(cal_re) - 20'(cal_im);
  assign rotated_negated_sum = -20'(cal_re) - 20'(cal_im);
  assign rotated_negated_difference = 20'(cal_im) - 20'(cal_re);

  always_comb begin
    case (quadrant[1])
      2'd0: begin
        first_x = rotated_difference;
        first_y = rotated_sum;
      end
      2'd1: begin
        first_x = rotated_negated_sum;
        first_y = rotated_difference;
      end
      2'd2: begin
        first_x = rotated_negated_difference;
        first_y = rotated_negated_sum;
      end
      default: begin
        first_x = rotated_sum;
        first_y = rotated_negated_difference;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
      stage_index[0] <= '0;
      stage_x[0] <= '0;
      stage_y[0] <= '0;
    end else begin
      stage_valid[0] <= early_valid[3];
      stage_index[0] <= early_index[3];
      stage_x[0] <= {first_x, 2'b00};
      stage_y[0] <= {first_y, 2'b00};
    end
  end

  // Iterations 1 to 14, two a stage
  for (genvar j = 1; j < STAGES; j++) begin : g_vector
    ttd_cordic_stage #(
      .FIRST (2 * j - 1)
    ) u_stage (
      .clk       (clk),
      .rst_n     (rst_n),
      .valid_in  (stage_valid[j-1]),
      .index_in  (stage_index[j-1]),
      .x_in      (stage_x[j-1]),
      .y_in      (stage_y[j-1]),
      .negative  (negative[j]),
      .valid_out (stage_valid[j]),
      .index_out (stage_index[j]),
      .x_out     (stage_x[j]),
      .y_out     (stage_y[j])
    );
  end

  // Iteration 15 and the gain product in carry-save form
  always_comb begin
    if (last_negative[1]) begin
      final_x = stage_x[STAGES-1] + (stage_y[STAGES-1] >>> 15);
      final_y = stage_y[STAGES-1] - (stage_x[STAGES-1] >>> 15);
    end else begin
      final_x = stage_x[STAGES-1] - (stage_y[STAGES-1] >>> 15);
      final_y = stage_y[STAGES-1] + (stage_x[STAGES-1] >>> 15);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_valid <= 1'b0;
      gain_index <= '0;
      gain_sum_x <= '0;
      gain_carry_x <= '0;
      gain_sum_y <= '0;
      gain_carry_y <= '0;
    end else begin
      gain_valid <= stage_valid[STAGES-1];
      gain_index <= stage_index[STAGES-1];
      {gain_sum_x, gain_carry_x} <= gain_terms(final_x);
      {gain_sum_y, gain_carry_y} <= gain_terms(final_y);
    end
  end

  // Resolve, round and saturate into the output registers
  assign total_x = gain_sum_x + gain_carry_x;
  assign total_y = gain_sum_y + gain_carry_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_index <= '0;
      out_re <= '0;
      out_im <= '0;
    end else begin
      out_valid <= gain_valid;
      out_index <= gain_index;
      out_re <= limit(total_x[GAIN_WIDTH-1:17]);
      out_im <= limit(total_y[GAIN_WIDTH-1:17]);
    end
  end

endmodule
