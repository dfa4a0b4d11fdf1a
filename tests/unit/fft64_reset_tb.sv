// FFT against a patched copy across resets
`timescale 1ns / 1ps
module fft64_reset_tb;

  localparam int ROUNDS = 4;

  logic               clk;
  logic               rst_n;
  logic               in_valid;
  logic               in_first;
  logic signed [15:0] in_re;
  logic signed [15:0] in_im;
  logic               original_valid;
  logic               original_first;
  logic [5:0]         original_index;
  logic signed [17:0] original_re;
  logic signed [17:0] original_im;
  logic               patched_valid;
  logic               patched_first;
  logic [5:0]         patched_index;
  logic signed [17:0] patched_re;
  logic signed [17:0] patched_im;

  ttd_fft64 original (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (original_valid),
    .out_first (original_first),
    .out_index (original_index),
    .out_re    (original_re),
    .out_im    (original_im)
  );

  ttd_fft64_patched patched (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (patched_valid),
    .out_first (patched_first),
    .out_index (patched_index),
    .out_re    (patched_re),
    .out_im    (patched_im)
  );

  initial clk = 1'b0;
  always #3.75 clk = ~clk;

  bit    comparing;
  int    cycles;
  int    valid_outputs;
  int    differences;
  int    resets;
  int    samples;
  int    started [8][2];

  // Compare every port in every cycle, in reset too
  always @(negedge clk) begin
    if (comparing) begin
      cycles++;
      if (original_valid) begin
        valid_outputs++;
      end
      if ({original_valid, original_first, original_index, original_re, original_im} !==
          {patched_valid, patched_first, patched_index, patched_re, patched_im}) begin
        differences++;
        if (differences <= 5) begin
          $display("fft64_reset_tb: cycle %0d differs: valid %0b first %0b index %0d (%0d, %0d) against %0b %0b %0d (%0d, %0d)",
                   cycles, original_valid, original_first, original_index, original_re, original_im,
                   patched_valid, patched_first, patched_index, patched_re, patched_im);
        end
      end
    end
  end

  function automatic logic signed [15:0] sample();
    if ($urandom_range(0, 3) == 0) begin
      return ($urandom_range(0, 1) != 0) ? 16'sh7fff : 16'sh8000;
    end
    return 16'($urandom);
  endfunction

  task automatic send(input logic first);
    @(posedge clk);
    #1;
    in_valid = 1'b1;
    in_first = first;
    in_re = sample();
    in_im = sample();
    samples++;
  endtask

  task automatic idle(input int count);
    repeat (count) begin
      @(posedge clk);
      #1;
      in_valid = 1'b0;
      in_first = 1'b0;
    end
  endtask

  // Send one frame, with a pause now and then
  task automatic frame();
    for (int position = 0; position < 64; position++) begin
      if ($urandom_range(0, 19) == 0) begin
        idle($urandom_range(1, 3));
      end
      send(position == 0);
    end
    idle($urandom_range(0, 10));
  endtask

  // Assert the reset with the patched counter at the target value
  task automatic reset_at(input int target, input int mid_frame, input bit valid_in_reset);
    int position;
    int stop;
    if (mid_frame != 0) begin
      position = 0;
      stop = $urandom_range(1, 56);
      // The edge after a sample steps the counter, so count the sample still on the input
      while (position < stop || 3'(patched.bank_select + 3'(in_valid)) != 3'(target)) begin
        send(position == 0);
        position++;
      end
    end
    @(posedge clk);
    #2;
    if (patched.bank_select != 3'(target)) begin
      $display("fft64_reset_tb: counter at %0d, not %0d, at a reset", patched.bank_select, target);
    end
    in_valid = 1'b0;
    in_first = 1'b0;
    rst_n = 1'b0;
    resets++;
    // The pipeline clock runs in reset while valid is high, and the unreset counter moves on
    repeat ($urandom_range(1, 4)) begin
      @(posedge clk);
      #1;
      in_valid = valid_in_reset & 1'($urandom_range(0, 1));
    end
    #2;
    in_valid = 1'b0;
    started[patched.bank_select][mid_frame]++;
    rst_n = 1'b1;
  endtask

  initial begin : run
    int seed;
    int target;
    int missing;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    cycles = 0;
    valid_outputs = 0;
    differences = 0;
    resets = 0;
    samples = 0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_re = '0;
    in_im = '0;
    comparing = 1'b1;
    idle(3);
    rst_n = 1'b1;

    // Reach each counter value at a frame boundary and inside a frame
    for (int round = 0; round < ROUNDS; round++) begin
      for (int value = 0; value < 16; value++) begin
        target = (value + round) % 8;

        // Lead-in samples set the counter value that whole frames keep
        repeat ((target - int'(patched.bank_select) + 8) % 8) begin
          send(1'b0);
        end
        idle($urandom_range(0, 4));
        repeat ($urandom_range(1, 3)) frame();
        reset_at(target, value / 8, 1'(round % 2));
        idle($urandom_range(0, 2));
      end
      $display("fft64_reset_tb: round %0d, %0d resets, %0d cycles, %0d differences", round, resets, cycles, differences);
    end

    // Flush the last frames through the output
    repeat (3) frame();
    idle(80);

    missing = 0;
    for (int value = 0; value < 8; value++) begin
      $display("fft64_reset_tb: counter at %0d after %0d resets between frames and %0d inside frames",
               value, started[value][0], started[value][1]);
      if (started[value][0] == 0 || started[value][1] == 0) begin
        missing++;
      end
    end
    $display("fft64_reset_tb: %0d cycles compared, %0d valid outputs, %0d samples, %0d resets, %0d differences",
             cycles, valid_outputs, samples, resets, differences);
    if (missing != 0) begin
      $fatal(1, "fft64_reset_tb: %0d counter values were not reached in both places", missing);
    end
    if (differences != 0) begin
      $fatal(1, "fft64_reset_tb: the patched transform differs at its ports");
    end
    $finish;
  end

endmodule
