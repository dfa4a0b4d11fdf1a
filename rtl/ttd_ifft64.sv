// 64-point streaming inverse FFT
module ttd_ifft64 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic [5:0]         in_index,
  input  logic signed [19:0] in_re,
  input  logic signed [19:0] in_im,
  output logic               out_valid,
  output logic               out_first,
  output logic [5:0]         out_index,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  // Input positions of each step, taken for the next valid cycle
  localparam logic [5:0] STAGE2_OFFSET = 6'd63;
  localparam logic [5:0] TWIDDLE16_OFFSET = 6'd60;
  localparam logic [5:0] STAGE3_OFFSET = 6'd58;
  localparam logic [5:0] STAGE4_OFFSET = 6'd53;
  localparam logic [5:0] TWIDDLE64_OFFSET = 6'd44;
  localparam logic [5:0] STAGE5_OFFSET = 6'd42;
  localparam logic [5:0] STAGE6_OFFSET = 6'd25;
  localparam logic [5:0] OUTPUT_OFFSET = 6'd56;
  localparam logic [6:0] PRIMED = 7'd64;

  logic                 pipeline_clk;
  logic [5:0]           count;
  logic [5:0]           position;
  logic [6:0]           fill;
  logic [2:0]           bank_select;
  // Only the bits that select a phase are read from these positions
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]           stage2_position;
  logic [5:0]           twiddle64_position;
  logic [5:0]           stage3_position;
  logic [5:0]           stage4_position;
  logic [5:0]           twiddle16_position;
  logic [5:0]           stage5_position;
  logic [5:0]           stage6_position;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]           output_position;
  logic                 stage2_combine;
  logic                 stage2_rotate;
  logic                 stage3_combine;
  logic                 stage4_combine;
  logic                 stage4_rotate;
  logic                 stage5_combine;
  logic                 stage6_combine;
  logic                 stage6_rotate;
  logic signed [15:0]   twiddle64_re_next;
  logic signed [15:0]   twiddle64_sum_next;
  logic signed [15:0]   twiddle64_difference_next;
  logic signed [15:0]   twiddle64_re;
  logic signed [15:0]   twiddle64_sum;
  logic signed [15:0]   twiddle64_difference;
  logic signed [19:0]   stage4_sum;
  logic signed [20:0]   stage1_re;
  logic signed [20:0]   stage1_im;
  logic signed [20:0]   stage2_re;
  logic signed [20:0]   stage2_im;
  logic signed [20:0]   rotated16_re;
  logic signed [20:0]   rotated16_im;
  logic signed [19:0]   stage3_re;
  logic signed [19:0]   stage3_im;
  logic signed [18:0]   stage4_re;
  logic signed [18:0]   stage4_im;
  logic signed [18:0]   rotated64_re;
  logic signed [18:0]   rotated64_im;
  logic signed [17:0]   stage5_re;
  logic signed [17:0]   stage5_im;

  // Gate the pipeline clock with the input valid
  ttd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Count input positions within the frame
  assign position = in_first ? 6'd0 : count;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= position + 6'd1;
    end
  end

  // Hold out_first until the first frame has reached the output
  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else if (fill != PRIMED && (fill != '0 || in_first)) begin
      fill <= fill + 7'd1;
    end
  end

  // Step the bank select of the delay lines
  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_select <= '0;
    end else begin
      bank_select <= bank_select + 1'b1;
    end
  end

  // Derive stage controls for the next valid cycle
  assign stage2_position = position + STAGE2_OFFSET;
  assign stage3_position = position + STAGE3_OFFSET;
  assign stage4_position = position + STAGE4_OFFSET;
  assign stage5_position = position + STAGE5_OFFSET;
  assign stage6_position = position + STAGE6_OFFSET;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_combine <= 1'b0;
      stage2_rotate <= 1'b0;
      stage3_combine <= 1'b0;
      stage4_combine <= 1'b0;
      stage4_rotate <= 1'b0;
      stage5_combine <= 1'b0;
      stage6_combine <= 1'b0;
      stage6_rotate <= 1'b0;
    end else begin
      stage2_combine <= stage2_position[1];
      stage2_rotate <= stage2_position[1] & stage2_position[0];
      stage3_combine <= stage3_position[2];
      stage4_combine <= stage4_position[3];
      stage4_rotate <= stage4_position[3] & stage4_position[2];
      stage5_combine <= stage5_position[4];
      stage6_combine <= stage6_position[5];
      stage6_rotate <= stage6_position[5] & stage6_position[4];
    end
  end

  // Look up the W64 twiddles a cycle ahead
  assign twiddle64_position = position + TWIDDLE64_OFFSET;

  ttd_fft_twiddle64 #(
    .INVERSE (1'b1)
  ) u_twiddle64 (
    .position           (twiddle64_position),
    .twiddle_re         (twiddle64_re_next),
    .twiddle_sum        (twiddle64_sum_next),
    .twiddle_difference (twiddle64_difference_next)
  );

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle64_re <= '0;
      twiddle64_sum <= '0;
      twiddle64_difference <= '0;
    end else begin
      twiddle64_re <= twiddle64_re_next;
      twiddle64_sum <= twiddle64_sum_next;
      twiddle64_difference <= twiddle64_difference_next;
    end
  end

  // Stage 1 and 2 at full precision
  ttd_fft_stage #(
    .DEPTH     (1),
    .BANKS     (1),
    .IN_WIDTH  (20),
    .OUT_WIDTH (21),
    .HALVE     (1'b0),
    .INVERSE   (1'b1)
  ) u_stage1 (
    .clk         (pipeline_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .bank_select (1'b0),
    .combine     (position[0]),
    .rotate      (1'b0),
    .in_re       (in_re),
    .in_im       (in_im),
    .out_re      (stage1_re),
    .out_im      (stage1_im)
  );

  ttd_fft_stage #(
    .DEPTH     (2),
    .BANKS     (1),
    .IN_WIDTH  (21),
    .OUT_WIDTH (21),
    .HALVE     (1'b0),
    .INVERSE   (1'b1)
  ) u_stage2 (
    .clk         (pipeline_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .bank_select (1'b0),
    .combine     (stage2_combine),
    .rotate      (stage2_rotate),
    .in_re       (stage1_re),
    .in_im       (stage1_im),
    .out_re      (stage2_re),
    .out_im      (stage2_im)
  );

  // Multiply by the W16 twiddles as constants
  assign twiddle16_position = position + TWIDDLE16_OFFSET;

  ttd_fft_twiddle16 #(
    .INVERSE (1'b1),
    .WIDTH   (21)
  ) u_twiddle16_multiply (
    .clk      (pipeline_clk),
    .rst_n    (rst_n),
    .position (twiddle16_position[3:0]),
    .a_re     (stage2_re),
    .a_im     (stage2_im),
    .p_re     (rotated16_re),
    .p_im     (rotated16_im)
  );

  // Stage 3 to 6 halve their results
  ttd_fft_stage #(
    .DEPTH     (4),
    .BANKS     (1),
    .IN_WIDTH  (21),
    .OUT_WIDTH (20),
    .HALVE     (1'b1),
    .INVERSE   (1'b1)
  ) u_stage3 (
    .clk         (pipeline_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .bank_select (1'b0),
    .combine     (stage3_combine),
    .rotate      (1'b0),
    .in_re       (rotated16_re),
    .in_im       (rotated16_im),
    .out_re      (stage3_re),
    .out_im      (stage3_im)
  );

  ttd_fft_stage #(
    .DEPTH     (8),
    .BANKS     (4),
    .IN_WIDTH  (20),
    .OUT_WIDTH (19),
    .HALVE     (1'b1),
    .INVERSE   (1'b1)
  ) u_stage4 (
    .clk         (pipeline_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .bank_select (bank_select[1:0]),
    .combine     (stage4_combine),
    .rotate      (stage4_rotate),
    .in_re       (stage3_re),
    .in_im       (stage3_im),
    .out_re      (stage4_re),
    .out_im      (stage4_im)
  );

  // Add the parts of the multiply's data input
  assign stage4_sum = 20'(stage4_re) + 20'(stage4_im);

  ttd_cmul #(
    .A_WIDTH   (19),
    .B_WIDTH   (16),
    .OUT_WIDTH (19),
    .SHIFT     (14)
  ) u_twiddle64_multiply (
    .clk          (pipeline_clk),
    .rst_n        (rst_n),
    .a_re         (stage4_re),
    .a_im         (stage4_im),
    .a_sum        (stage4_sum),
    .b_re         (twiddle64_re),
    .b_sum        (17'(twiddle64_sum)),
    .b_difference (17'(twiddle64_difference)),
    .p_re         (rotated64_re),
    .p_im         (rotated64_im)
  );

  ttd_fft_stage #(
    .DEPTH     (16),
    .BANKS     (8),
    .IN_WIDTH  (19),
    .OUT_WIDTH (18),
    .HALVE     (1'b1),
    .INVERSE   (1'b1)
  ) u_stage5 (
    .clk         (pipeline_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .bank_select (bank_select),
    .combine     (stage5_combine),
    .rotate      (1'b0),
    .in_re       (rotated64_re),
    .in_im       (rotated64_im),
    .out_re      (stage5_re),
    .out_im      (stage5_im)
  );

  ttd_fft_stage #(
    .DEPTH     (32),
    .BANKS     (8),
    .IN_WIDTH  (18),
    .OUT_WIDTH (16),
    .HALVE     (1'b1),
    .INVERSE   (1'b1)
  ) u_stage6 (
    .clk         (pipeline_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .bank_select (bank_select),
    .combine     (stage6_combine),
    .rotate      (stage6_rotate),
    .in_re       (stage5_re),
    .in_im       (stage5_im),
    .out_re      (out_re),
    .out_im      (out_im)
  );

  // Mark the outputs as they leave stage 6
  assign output_position = position + OUTPUT_OFFSET;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_first <= 1'b0;
      out_index <= '0;
    end else begin
      out_first <= (fill == PRIMED) && (output_position == '0);
      out_index <= output_position;
    end
  end

  // Check only once the reset has acted, and not the state of power-up
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  // Check the bin order, which the pipeline itself never reads
  bin_order : assert property (
    @(posedge clk) disable iff (!rst_n || !checking)
    in_valid && (in_first || fill != '0) |-> in_index == {<<{position}}
  ) else $error("ttd_ifft64: bin %0d at input position %0d", in_index, position);

endmodule
