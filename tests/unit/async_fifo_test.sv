// Asynchronous FIFO test
`timescale 1ps / 1ps

module async_fifo_test;

  localparam int WIDTH = 45;
  localparam int WORDS = 20000;

  logic             wr_clk = 1'b0;
  logic             rd_clk = 1'b0;
  logic             wr_rst_n = 1'b0;
  logic             rd_rst_n = 1'b0;
  logic             wr_valid;
  logic             wr_want = 1'b0;
  logic [WIDTH-1:0] wr_data = '0;
  logic             rd_ready = 1'b0;
  logic             rd_valid;
  logic [WIDTH-1:0] rd_data;

  int wr_half;
  int rd_half;
  int write_share = 100;
  int read_share = 100;
  int written = 0;
  int read = 0;
  int errors = 0;
  int full_cycles = 0;
  logic [WIDTH-1:0] expected [$];

  ttd_async_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (8)
  ) u_dut (
    .scan_en  (1'b0),
    .wr_clk   (wr_clk),
    .wr_rst_n (wr_rst_n),
    .wr_valid (wr_valid),
    .wr_data  (wr_data),
    .rd_clk   (rd_clk),
    .rd_rst_n (rd_rst_n),
    .rd_ready (rd_ready),
    .rd_valid (rd_valid),
    .rd_data  (rd_data)
  );

  // Run the two clocks at random periods and phases
  initial begin
    wr_half = $urandom_range(2000, 9000);
    rd_half = $urandom_range(2000, 9000);
    #($urandom_range(1, 9000));
    forever #(wr_half) wr_clk = !wr_clk;
  end

  initial begin
    #($urandom_range(1, 9000));
    forever #(rd_half) rd_clk = !rd_clk;
  end

  // Write random words and never into a full FIFO
  assign wr_valid = wr_want && !u_dut.wr_full;

  always @(posedge wr_clk) begin
    if (wr_valid) begin
      expected.push_back(wr_data);
      written++;
    end
    if (u_dut.wr_full) begin
      full_cycles++;
    end
    wr_want <= wr_rst_n && (written < WORDS) && ($urandom_range(1, 100) <= write_share);
    wr_data <= {$urandom, $urandom};
  end

  // Read and compare in order
  always @(posedge rd_clk) begin
    if (rd_ready && rd_valid) begin
      if (expected.size() == 0) begin
        errors++;
        $display("async_fifo_test: read %h from an empty FIFO at %0t", rd_data, $time);
      end else begin
        logic [WIDTH-1:0] word;
        word = expected.pop_front();
        if (word !== rd_data) begin
          errors++;
          $display("async_fifo_test: read %h, expected %h at %0t", rd_data, word, $time);
        end
      end
      read++;
    end
    rd_ready <= ($urandom_range(1, 100) <= read_share);
  end

  initial begin
    #(50000);
    wr_rst_n = 1'b1;
    rd_rst_n = 1'b1;
    $display("async_fifo_test: write half period %0d ps, read half period %0d ps", wr_half, rd_half);

    // Stream, then fill with a slow reader, then drain
    wait (written >= WORDS / 4);
    $display("async_fifo_test: %0d words streamed", written);
    read_share = 5;
    wait (written >= WORDS / 2);
    $display("async_fifo_test: %0d words written against a slow reader", written);
    read_share = 100;
    write_share = 30;
    wait (written >= WORDS);
    wait (expected.size() == 0);
    #(100000);

    // Reset both sides in mid-traffic and start again
    write_share = 100;
    read_share = 50;
    written = 0;
    wait (written >= 100);
    wr_rst_n = 1'b0;
    rd_rst_n = 1'b0;
    #(60000);
    expected.delete();
    wr_rst_n = 1'b1;
    rd_rst_n = 1'b1;
    written = WORDS - 200;
    wait (written >= WORDS);
    wait (expected.size() == 0);
    #(100000);

    if (rd_valid) begin
      errors++;
      $display("async_fifo_test: not empty after the last read");
    end
    $display("async_fifo_test: %0d words read, full in %0d write cycles", read, full_cycles);
    if (full_cycles == 0) begin
      errors++;
      $display("async_fifo_test: the FIFO never filled");
    end
    if (errors == 0) begin
      $display("async_fifo_test: PASS");
    end else begin
      $display("async_fifo_test: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
