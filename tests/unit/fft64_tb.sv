// FFT unit testbench
`timescale 1ns / 1ps
module fft64_tb;

  logic               clk;
  logic               rst_n;
  logic               scan_en;
  logic               in_valid;
  logic               in_first;
  logic signed [15:0] in_re;
  logic signed [15:0] in_im;
  logic               out_valid;
  logic               out_first;
  logic [5:0]         out_index;
  logic signed [17:0] out_re;
  logic signed [17:0] out_im;

  ttd_fft64 dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (out_valid),
    .out_first (out_first),
    .out_index (out_index),
    .out_re    (out_re),
    .out_im    (out_im)
  );

  initial clk = 1'b0;
  always #3.75 clk = ~clk;

  int    expected_file;
  int    passed;
  int    failed;
  int    valid_count;
  int    first_in;
  int    first_out;
  int    frames_out;

  // Print the first few mismatches
  function automatic void report(string message);
    if (failed < 10) begin
      $display("ERROR output %0d: %s", valid_count, message);
    end
  endfunction

  // Compare one output cycle with the next expected line
  task automatic check_output();
    int fields;
    int first;
    int check;
    int index;
    int re;
    int im;
    if (!out_valid) begin
      return;
    end
    fields = $fscanf(expected_file, "%d %d %d %d %d\n", first, check, index, re, im);
    if (fields != 5) begin
      report("expected file ended");
      failed++;
      return;
    end
    if (out_first && first_out < 0) begin
      first_out = valid_count;
    end
    if (out_first != first[0]) begin
      report($sformatf("out_first %0b, expected %0d", out_first, first));
      failed++;
    end else if (check != 0 && (out_index != index[5:0] || out_re != re[17:0] || out_im != im[17:0])) begin
      report($sformatf("index %0d (%0d, %0d), expected index %0d (%0d, %0d)",
                       out_index, out_re, out_im, index, re, im));
      failed++;
    end else if (check != 0) begin
      passed++;
      if (out_index == 6'd63) begin
        frames_out++;
        if (frames_out % 20 == 0) begin
          $display("fft64_tb: %0d frames checked", frames_out);
        end
      end
    end
  endtask

  initial begin : run
    string directory;
    // Fields are read as integers and cut to the port widths
    /* verilator lint_off UNUSEDSIGNAL */
    int    stimulus_file;
    int    valid;
    int    first;
    int    re;
    int    im;
    /* verilator lint_on UNUSEDSIGNAL */
    int    input_count;
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/unit";
    end
    stimulus_file = $fopen({directory, "/fft_stimulus.txt"}, "r");
    expected_file = $fopen({directory, "/fft_expected.txt"}, "r");
    if (stimulus_file == 0 || expected_file == 0) begin
      $fatal(1, "cannot open the vectors in %s", directory);
    end
    passed = 0;
    failed = 0;
    valid_count = 0;
    input_count = 0;
    first_in = -1;
    first_out = -1;
    frames_out = 0;

    // Reset with the inputs idle
    rst_n = 1'b0;
    scan_en = 1'b0;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_re = '0;
    in_im = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Play the stimulus one line per cycle
    while ($fscanf(stimulus_file, "%d %d %d %d\n", valid, first, re, im) == 4) begin
      @(negedge clk);
      check_output();
      if (out_valid) begin
        valid_count++;
      end
      in_valid = valid[0];
      in_first = first[0];
      in_re = re[15:0];
      in_im = im[15:0];
      if (valid[0]) begin
        if (first[0] && first_in < 0) begin
          first_in = input_count;
        end
        input_count++;
      end
    end
    @(negedge clk);
    check_output();
    in_valid = 1'b0;
    in_first = 1'b0;
    repeat (4) @(negedge clk);

    $display("fft64_tb: latency %0d valid cycles from in_first to out_first", first_out - first_in);
    $display("fft64_tb: %0d frames, %0d bins compared", frames_out, passed + failed);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "fft64_tb failed");
    end
    $finish;
  end

endmodule
