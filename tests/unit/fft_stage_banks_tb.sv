// Banked delay lines against shift lines
`timescale 1ns / 1ps
module fft_stage_banks_tb;

  localparam int WIDTH = 18;

  logic                    clk;
  logic                    rst_n;
  logic                    valid;
  logic                    pipeline_clk;
  logic                    combine;
  logic                    rotate;
  logic [2:0]              bank_select;
  logic signed [WIDTH-1:0] in_re;
  logic signed [WIDTH-1:0] in_im;
  logic signed [WIDTH-1:0] banked_re [3];
  logic signed [WIDTH-1:0] banked_im [3];
  logic signed [WIDTH-1:0] shifted_re [3];
  logic signed [WIDTH-1:0] shifted_im [3];
  int                      errors;
  int                      resets;
  int                      compared;

  // Gate the stage clock as the transforms do
  ttd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (1'b0),
    .gated_clk   (pipeline_clk)
  );

  // Share one bank select among the banked lines as the transforms do
  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_select <= '0;
    end else begin
      bank_select <= bank_select + 1'b1;
    end
  end

  // One banked and one shift line for each banked depth
  for (genvar line = 0; line < 3; line++) begin : g_line
    localparam int DEPTH = (line == 0) ? 32 : (line == 1) ? 16 : 8;
    localparam int BANKS = (line == 2) ? 4 : 8;

    ttd_fft_stage #(
      .DEPTH     (DEPTH),
      .BANKS     (BANKS),
      .IN_WIDTH  (WIDTH),
      .OUT_WIDTH (WIDTH),
      .HALVE     (1'b1),
      .INVERSE   (1'b0)
    ) u_banked (
      .clk         (pipeline_clk),
      .rst_n       (rst_n),
      .scan_en     (1'b0),
      .bank_select (bank_select[$clog2(BANKS)-1:0]),
      .combine     (combine),
      .rotate      (rotate),
      .in_re       (in_re),
      .in_im       (in_im),
      .out_re      (banked_re[line]),
      .out_im      (banked_im[line])
    );

    ttd_fft_stage #(
      .DEPTH     (DEPTH),
      .BANKS     (1),
      .IN_WIDTH  (WIDTH),
      .OUT_WIDTH (WIDTH),
      .HALVE     (1'b1),
      .INVERSE   (1'b0)
    ) u_shifted (
      .clk         (pipeline_clk),
      .rst_n       (rst_n),
      .scan_en     (1'b0),
      .bank_select (1'b0),
      .combine     (combine),
      .rotate      (rotate),
      .in_re       (in_re),
      .in_im       (in_im),
      .out_re      (shifted_re[line]),
      .out_im      (shifted_im[line])
    );
  end

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Compare every output in every cycle, valid or not
  always @(negedge clk) begin
    for (int line = 0; line < 3; line++) begin
      compared++;
      if (banked_re[line] !== shifted_re[line] || banked_im[line] !== shifted_im[line]) begin
        errors++;
        if (errors <= 5) begin
          $display("fft_stage_banks_tb: line %0d differs at %0t: %0d %0d against %0d %0d", line, $time,
                   banked_re[line], banked_im[line], shifted_re[line], shifted_im[line]);
        end
      end
    end
  end

  // Drive frames with idle cycles, random controls and resets in mid-frame
  initial begin
    int seed;
    int position;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    errors = 0;
    resets = 0;
    compared = 0;
    rst_n = 1'b0;
    valid = 1'b0;
    combine = 1'b0;
    rotate = 1'b0;
    in_re = '0;
    in_im = '0;
    position = 0;
    #23 rst_n = 1'b1;
    repeat (40000) begin
      @(posedge clk);
      #1;
      if ($urandom_range(0, 1999) == 0) begin
        #2 rst_n = 1'b0;
        resets++;
        repeat ($urandom_range(1, 5)) @(posedge clk);
        #3 rst_n = 1'b1;
      end
      position = (position + 1) % 72;
      valid = (position < 64) ? ($urandom_range(0, 19) != 0) : ($urandom_range(0, 9) == 0);
      combine = 1'($urandom_range(0, 1));
      rotate = 1'($urandom_range(0, 1));
      in_re = WIDTH'($urandom);
      in_im = WIDTH'($urandom);
    end
    $display("fft_stage_banks_tb: %0d outputs compared, %0d resets, %0d differences", compared, resets, errors);
    if (errors != 0) begin
      $fatal(1, "fft_stage_banks_tb: banked and shift lines differ");
    end
    $finish;
  end

endmodule
