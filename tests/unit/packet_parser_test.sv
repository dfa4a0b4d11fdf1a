// Packet parser test
`timescale 1ps / 1ps

module packet_parser_test;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cross_rst_n = 1'b0;
  logic [31:0] port_data = '0;
  logic        port_pkt = 1'b0;
  logic        blk_start = 1'b0;
  logic        writing = 1'b0;
  logic [7:0]  block_tag = '0;
  logic        request_valid;
  logic [44:0] request;

  logic [44:0] expected [$];
  int          errors = 0;
  int          checked = 0;
  int          large_delays [4] = '{4096, 4097, 6000, 8191};

  ttd_packet_parser u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cross_rst_n   (cross_rst_n),
    .port_data     (port_data),
    .port_pkt      (port_pkt),
    .blk_start     (blk_start),
    .writing       (writing),
    .block_tag     (block_tag),
    .request_valid (request_valid),
    .request       (request)
  );

  always #5000 clk = !clk;

  // Compare every request with the next expected one
  always @(posedge clk) begin
    if (request_valid) begin
      if (expected.size() == 0) begin
        errors++;
        $display("packet_parser_test: unexpected request %h at %0t", request, $time);
      end else begin
        logic [44:0] word;
        word = expected.pop_front();
        checked++;
        if (word !== request) begin
          errors++;
          $display("packet_parser_test: request %h, expected %h at %0t", request, word, $time);
        end
      end
    end
  end

  function automatic logic [31:0] header(input int kind, input int hop, input int all, input int channel,
                                         input int ahead, input int low);
    return {4'(kind), 4'(hop), 1'(all), 2'(channel), 5'(ahead), 16'(low)};
  endfunction

  function automatic logic [44:0] change(input int kind, input int all, input int channel, input int target,
                                         input logic [31:0] value);
    return {2'(kind), 1'(all), 2'(channel), 8'(target), value};
  endfunction

  // Drive one slot
  task automatic slot(input logic [31:0] data, input logic pkt);
    port_data <= data;
    port_pkt  <= pkt;
    @(posedge clk);
    port_pkt  <= 1'b0;
    blk_start <= 1'b0;
  endtask

  task automatic idle(input int count);
    repeat (count) slot(32'd0, 1'b0);
  endtask

  task automatic drain(input string name);
    idle(3);
    if (expected.size() != 0) begin
      errors++;
      $display("packet_parser_test: %0s: %0d requests missing", name, expected.size());
      expected.delete();
    end
    $display("packet_parser_test: %0s done", name);
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    cross_rst_n <= 1'b1;
    idle(2);

    // Ignore headers before framing starts
    slot(header(1, 0, 0, 1, 2, 100), 1'b1);
    slot(header(2, 0, 1, 0, 1, 3), 1'b1);
    drain("before framing");

    // Take a header in the first slot of block 0
    blk_start <= 1'b1;
    expected.push_back(change(1, 0, 2, 1, 32'd100));
    slot(header(1, 0, 0, 2, 1, 100), 1'b1);
    writing <= 1'b1;
    block_tag <= 8'd0;
    drain("strobe slot");

    // Delay and page limits
    expected.push_back(change(2, 1, 0, 3, 32'd2));
    slot(header(2, 0, 1, 0, 3, 2), 1'b1);
    expected.push_back(change(1, 0, 0, 2, 32'd4096));
    slot(header(1, 0, 0, 0, 2, 4097), 1'b1);
    expected.push_back(change(1, 0, 3, 2, 32'd4096));
    slot(header(1, 0, 0, 3, 2, 4096), 1'b1);
    slot(header(1, 0, 0, 0, 0, 10), 1'b1);
    slot(header(2, 0, 0, 0, 0, 1), 1'b1);
    slot(header(1, 1, 0, 0, 2, 10), 1'b1);
    slot(header(2, 15, 1, 0, 2, 1), 1'b1);
    expected.push_back(change(1, 0, 1, 31, 32'd0));
    slot(header(1, 0, 0, 1, 31, 0), 1'b1);
    drain("limits");

    // Clamp delays above 4096, in one channel and in all
    for (int index = 0; index < 4; index++) begin
      expected.push_back(change(1, 0, 3 - index, 1 + index, 32'd4096));
      slot(header(1, 0, 0, 3 - index, 1 + index, large_delays[index]), 1'b1);
      drain($sformatf("delay %0d in channel %0d", large_delays[index], 3 - index));
      expected.push_back(change(1, 1, 0, 31 - index, 32'd4096));
      slot(header(1, 0, 1, 0, 31 - index, large_delays[index]), 1'b1);
      drain($sformatf("delay %0d in all channels", large_delays[index]));
    end

    // Keep the other delay rules for large values
    expected.push_back(change(1, 1, 0, 9, 32'd4095));
    slot(header(1, 0, 1, 0, 9, 4095), 1'b1);
    slot(header(1, 0, 1, 0, 0, 8191), 1'b1);
    slot(header(1, 2, 0, 1, 3, 6000), 1'b1);
    expected.push_back(change(1, 0, 2, 5, 32'd4096));
    slot(header(1, 0, 0, 2, 5, 8191), 1'b1);
    drain("large delays with ahead 0 or another hop");

    // Coefficient write and its data word
    expected.push_back(change(3, 0, 1, 8'h85, 32'h12345678));
    slot(header(3, 0, 0, 1, 0, 16'h0085), 1'b1);
    slot(32'h12345678, 1'b1);
    expected.push_back(change(3, 1, 0, 8'h3f, header(1, 0, 0, 0, 1, 5)));
    slot(header(3, 0, 1, 0, 0, 16'h003f), 1'b1);
    slot(header(1, 0, 0, 0, 1, 5), 1'b1);
    drain("coefficient write");

    // Drop a coefficient header without its data word
    slot(header(3, 0, 0, 2, 0, 16'h0011), 1'b1);
    idle(1);
    expected.push_back(change(1, 0, 0, 4, 32'd7));
    slot(header(1, 0, 0, 0, 4, 7), 1'b1);
    drain("lone coefficient header");

    // Pass the data word of another tile's coefficient write
    slot(header(3, 2, 0, 0, 0, 16'h0001), 1'b1);
    slot(header(1, 0, 0, 0, 1, 9), 1'b1);
    drain("data word of another tile");

    // Treat the word after an unknown type as a header
    slot(header(5, 0, 0, 0, 1, 1), 1'b1);
    expected.push_back(change(1, 0, 0, 1, 32'd1));
    slot(header(1, 0, 0, 0, 1, 1), 1'b1);
    drain("unknown type");

    // Name blocks from the strobe slot and from mid-block
    block_tag <= 8'd4;
    idle(1);
    blk_start <= 1'b1;
    expected.push_back(change(2, 0, 3, 7, 32'd1));
    slot(header(2, 0, 0, 3, 2, 1), 1'b1);
    block_tag <= 8'd5;
    expected.push_back(change(2, 0, 3, 6, 32'd3));
    slot(header(2, 0, 0, 3, 1, 3), 1'b1);
    block_tag <= 8'd250;
    expected.push_back(change(1, 1, 0, 8'd14, 32'd20));
    slot(header(1, 0, 1, 0, 20, 20), 1'b1);
    drain("block tags");

    // Take back-to-back headers
    for (int index = 0; index < 8; index++) begin
      expected.push_back(change(1, 0, index % 4, 250 + 1 + index, 32'(index)));
      slot(header(1, 0, 0, index % 4, 1 + index, index), 1'b1);
    end
    drain("back to back");

    // Ignore packets while the crossing is in reset
    cross_rst_n <= 1'b0;
    slot(header(1, 0, 0, 0, 1, 1), 1'b1);
    slot(header(3, 0, 0, 0, 0, 16'h0001), 1'b1);
    cross_rst_n <= 1'b1;
    writing <= 1'b0;
    slot(32'h0badf00d, 1'b1);
    slot(header(1, 0, 0, 0, 1, 1), 1'b1);
    drain("crossing reset");

    $display("packet_parser_test: %0d requests checked", checked);
    if (errors == 0) begin
      $display("packet_parser_test: PASS");
    end else begin
      $display("packet_parser_test: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
