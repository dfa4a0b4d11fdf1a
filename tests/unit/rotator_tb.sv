// Calibration and rotator unit testbench
`timescale 1ns / 1ps
module rotator_tb;

  logic               clk;
  logic               rst_n;
  logic               scan_en;
  logic               bin_valid;
  logic [5:0]         bin_index;
  logic [1:0]         bin_page;
  logic [12:0]        bin_delay;
  logic signed [17:0] bin_re;
  logic signed [17:0] bin_im;
  logic               coef_we;
  logic [7:0]         coef_addr;
  logic [31:0]        coef_data;
  logic signed [17:0] cal_re;
  logic signed [17:0] cal_im;
  logic               out_valid;
  logic [5:0]         out_index;
  logic signed [17:0] out_re;
  logic signed [17:0] out_im;

  ttd_calibration u_calibration (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .bin_valid (bin_valid),
    .bin_index (bin_index),
    .bin_re    (bin_re),
    .bin_im    (bin_im),
    .page      (bin_page),
    .coef_we   (coef_we),
    .coef_addr (coef_addr),
    .coef_data (coef_data),
    .cal_re    (cal_re),
    .cal_im    (cal_im)
  );

  ttd_rotator u_rotator (
    .clk       (clk),
    .rst_n     (rst_n),
    .bin_valid (bin_valid),
    .bin_index (bin_index),
    .delay     (bin_delay),
    .cal_re    (cal_re),
    .cal_im    (cal_im),
    .out_valid (out_valid),
    .out_index (out_index),
    .out_re    (out_re),
    .out_im    (out_im)
  );

  localparam int CAL_LATENCY = 4;
  localparam int OUT_LATENCY = 14;

  initial clk = 1'b0;
  always #3.75 clk = ~clk;

  int   cal_file;
  int   out_file;
  int   passed;
  int   failed;
  int   cycle;
  int   cal_count;
  int   out_count;
  logic valid_history [OUT_LATENCY + 1];
  int   start_cycle [$];

  function automatic void report(string text);
    if (failed < 20) begin
      $display("rotator_tb: cycle %0d: %s", cycle, text);
    end
  endfunction

  // Check the calibrated bin four cycles after its input
  task automatic check_calibration();
    int fields;
    int re;
    int im;
    if (!valid_history[CAL_LATENCY]) begin
      return;
    end
    fields = $fscanf(cal_file, "%d %d\n", re, im);
    if (fields != 2) begin
      report("calibration file ended");
      failed++;
    end else if (cal_re != re[17:0] || cal_im != im[17:0]) begin
      report($sformatf("bin %0d calibrated (%0d, %0d), expected (%0d, %0d)", cal_count, cal_re, cal_im, re, im));
      failed++;
    end else begin
      passed++;
    end
    cal_count++;
  endtask

  // Check the rotated bin and its latency
  task automatic check_output();
    int fields;
    int index;
    int re;
    int im;
    int latency;
    if (!out_valid) begin
      return;
    end
    latency = cycle - start_cycle.pop_front();
    fields = $fscanf(out_file, "%d %d %d\n", index, re, im);
    if (fields != 3) begin
      report("output file ended");
      failed++;
    end else if (latency != OUT_LATENCY) begin
      report($sformatf("bin %0d left after %0d cycles, expected %0d", out_count, latency, OUT_LATENCY));
      failed++;
    end else if (out_index != index[5:0] || out_re != re[17:0] || out_im != im[17:0]) begin
      report($sformatf("bin %0d index %0d (%0d, %0d), expected index %0d (%0d, %0d)",
                       out_count, out_index, out_re, out_im, index, re, im));
      failed++;
    end else begin
      passed++;
    end
    out_count++;
    if (out_count % 2000 == 0) begin
      $display("rotator_tb: %0d bins checked", out_count);
    end
  endtask

  initial begin : run
    string directory;
    int    stimulus_file;
    int    valid;
    int    index;
    int    page;
    int    delay;
    int    re;
    int    im;
    int    write;
    int    address;
    int    data;
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/channel_unit";
    end
    stimulus_file = $fopen({directory, "/rotator_stimulus.txt"}, "r");
    cal_file = $fopen({directory, "/rotator_calibrated.txt"}, "r");
    out_file = $fopen({directory, "/rotator_expected.txt"}, "r");
    if (stimulus_file == 0 || cal_file == 0 || out_file == 0) begin
      $fatal(1, "cannot open the vectors in %s", directory);
    end
    passed = 0;
    failed = 0;
    cycle = 0;
    cal_count = 0;
    out_count = 0;
    for (int i = 0; i <= OUT_LATENCY; i++) begin
      valid_history[i] = 1'b0;
    end

    // Reset with the inputs idle
    rst_n = 1'b0;
    scan_en = 1'b0;
    bin_valid = 1'b0;
    bin_index = '0;
    bin_page = '0;
    bin_delay = '0;
    bin_re = '0;
    bin_im = '0;
    coef_we = 1'b0;
    coef_addr = '0;
    coef_data = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Play one stimulus line per cycle and check at the falling edge
    while ($fscanf(stimulus_file, "%d %d %d %d %d %d %d %d %d\n",
                   valid, index, page, delay, re, im, write, address, data) == 9) begin
      @(negedge clk);
      cycle++;
      for (int i = OUT_LATENCY; i > 0; i--) begin
        valid_history[i] = valid_history[i-1];
      end
      check_calibration();
      check_output();
      bin_valid = valid[0];
      bin_index = index[5:0];
      bin_page = page[1:0];
      bin_delay = delay[12:0];
      bin_re = re[17:0];
      bin_im = im[17:0];
      coef_we = write[0];
      coef_addr = address[7:0];
      coef_data = data;
      valid_history[0] = valid[0];
      if (valid[0]) begin
        start_cycle.push_back(cycle);
      end
    end

    // Drain the pipeline
    repeat (OUT_LATENCY + 2) begin
      @(negedge clk);
      cycle++;
      bin_valid = 1'b0;
      coef_we = 1'b0;
      for (int i = OUT_LATENCY; i > 0; i--) begin
        valid_history[i] = valid_history[i-1];
      end
      valid_history[0] = 1'b0;
      check_calibration();
      check_output();
    end
    if ($fscanf(out_file, "%d %d %d\n", index, re, im) == 3) begin
      report("fewer bins left the rotator than expected");
      failed++;
    end
    $display("rotator_tb: %0d calibrated and %0d rotated bins compared", cal_count, out_count);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "rotator_tb failed");
    end
    $finish;
  end

endmodule
