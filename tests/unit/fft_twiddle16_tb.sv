// W16 twiddle multiply testbench
`timescale 1ns / 1ps
module fft_twiddle16_tb;

  logic               clk;
  logic               rst_n;
  logic [3:0]         position;
  logic signed [17:0] forward_a_re;
  logic signed [17:0] forward_a_im;
  logic signed [17:0] forward_p_re;
  logic signed [17:0] forward_p_im;
  logic signed [20:0] inverse_a_re;
  logic signed [20:0] inverse_a_im;
  logic signed [20:0] inverse_p_re;
  logic signed [20:0] inverse_p_im;

  // Both uses: the FFT at 18 bits and the IFFT at 21 bits
  ttd_fft_twiddle16 #(
    .INVERSE (1'b0),
    .WIDTH   (18)
  ) forward_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .position (position),
    .a_re     (forward_a_re),
    .a_im     (forward_a_im),
    .p_re     (forward_p_re),
    .p_im     (forward_p_im)
  );

  ttd_fft_twiddle16 #(
    .INVERSE (1'b1),
    .WIDTH   (21)
  ) inverse_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .position (position),
    .a_re     (inverse_a_re),
    .a_im     (inverse_a_im),
    .p_re     (inverse_p_re),
    .p_im     (inverse_p_im)
  );

  initial clk = 1'b0;
  always #3.75 clk = ~clk;

  initial begin : run
    string directory;
    int    stimulus_file;
    int    expected_file;
    int    passed;
    int    failed;
    // Fields are read as integers and cut to the port widths
    /* verilator lint_off UNUSEDSIGNAL */
    int    next_position;
    int    values [4];
    int    check;
    int    expected [4];
    /* verilator lint_on UNUSEDSIGNAL */
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/unit";
    end
    stimulus_file = $fopen({directory, "/twiddle16_stimulus.txt"}, "r");
    expected_file = $fopen({directory, "/twiddle16_expected.txt"}, "r");
    if (stimulus_file == 0 || expected_file == 0) begin
      $fatal(1, "cannot open the vectors in %s", directory);
    end
    passed = 0;
    failed = 0;

    // Reset with the inputs at zero
    rst_n = 1'b0;
    position = '0;
    forward_a_re = '0;
    forward_a_im = '0;
    inverse_a_re = '0;
    inverse_a_im = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Compare the outputs, then drive the next line
    while ($fscanf(stimulus_file, "%d %d %d %d %d\n", next_position, values[0], values[1], values[2], values[3]) == 5) begin
      @(negedge clk);
      if ($fscanf(expected_file, "%d %d %d %d %d\n", check, expected[0], expected[1], expected[2], expected[3]) != 5) begin
        $fatal(1, "fft_twiddle16_tb: expected file ended");
      end
      if (check != 0) begin
        if (forward_p_re == expected[0][17:0] && forward_p_im == expected[1][17:0]
            && inverse_p_re == expected[2][20:0] && inverse_p_im == expected[3][20:0]) begin
          passed++;
        end else begin
          if (failed < 10) begin
            $display("ERROR vector %0d: (%0d, %0d) (%0d, %0d), expected (%0d, %0d) (%0d, %0d)", passed + failed,
                     forward_p_re, forward_p_im, inverse_p_re, inverse_p_im,
                     expected[0], expected[1], expected[2], expected[3]);
          end
          failed++;
        end
        if ((passed + failed) % 2000 == 0) begin
          $display("fft_twiddle16_tb: %0d vectors checked", passed + failed);
        end
      end
      position = next_position[3:0];
      forward_a_re = values[0][17:0];
      forward_a_im = values[1][17:0];
      inverse_a_re = values[2][20:0];
      inverse_a_im = values[3][20:0];
    end

    $display("fft_twiddle16_tb: %0d vectors compared", passed + failed);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "fft_twiddle16_tb failed");
    end
    $finish;
  end

endmodule
