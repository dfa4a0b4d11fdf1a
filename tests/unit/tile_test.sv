// Tile latency and cascade test
`timescale 1ps / 1ps

module tile_test;

  localparam int LATENCY = 164;
  localparam int BLOCK = 48;
  localparam int SLOTS = 1400;
  localparam int FIRST_STROBE = 37;
  localparam int PEAK = 1600;
  localparam int TOLERANCE = 8;
  localparam int RESET_SLOT = 700;
  localparam int RESET_LENGTH = 150000;
  localparam int RESET_SETTLE = 4;

  logic        pclk_w = 1'b0;
  logic        pclk_n = 1'b0;
  logic        sclk = 1'b0;
  logic        prst_n = 1'b0;
  logic        srst_n = 1'b0;
  logic [31:0] casc_in_data = '0;
  logic        casc_in_valid = 1'b0;
  logic        casc_in_pkt = 1'b0;
  logic        casc_in_blk = 1'b0;
  logic [31:0] casc_out_data;
  logic        casc_out_valid;
  logic        casc_out_pkt;
  logic        casc_out_blk;
  logic [19:0] scan_out;

  logic [31:0] sent_data [SLOTS + LATENCY + 4];
  logic        sent_valid [SLOTS + LATENCY + 4];
  logic        sent_pkt [SLOTS + LATENCY + 4];
  int          edge_count = 0;
  int          errors = 0;
  int          peaks = 0;
  int          packets = 0;
  int          header_wait = 0;
  longint      written_at [256];
  longint      least_margin = 1000000000;
  int          reset_edge = 1000000;
  int          restart_slot = 1000000;
  logic        was_writing = 1'b0;

  ttd_tile u_dut (
    .elem0_i        (16'd0),
    .elem1_i        (16'd0),
    .elem2_i        (16'd0),
    .elem3_i        (16'd0),
    .elem0_q        (16'd0),
    .elem1_q        (16'd0),
    .elem2_q        (16'd0),
    .elem3_q        (16'd0),
    .elem0_valid    (1'b0),
    .elem1_valid    (1'b0),
    .elem2_valid    (1'b0),
    .elem3_valid    (1'b0),
    .casc_in_data   (casc_in_data),
    .casc_in_valid  (casc_in_valid),
    .casc_in_pkt    (casc_in_pkt),
    .casc_in_blk    (casc_in_blk),
    .casc_out_data  (casc_out_data),
    .casc_out_valid (casc_out_valid),
    .casc_out_pkt   (casc_out_pkt),
    .casc_out_blk   (casc_out_blk),
    .pclk_w         (pclk_w),
    .pclk_n         (pclk_n),
    .sclk           (sclk),
    .tck            (1'b0),
    .mode_sel       (1'b0),
    .prst_n         (prst_n),
    .srst_n         (srst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // Run mode W clocks at random phases
  initial begin
    #($urandom_range(1, 7500));
    forever #3750 pclk_w = !pclk_w;
  end

  initial begin
    #($urandom_range(1, 11250));
    forever #5625 pclk_n = !pclk_n;
  end

  initial begin
    #($urandom_range(1, 11250));
    forever #5625 sclk = !sclk;
  end

  // Drive one word per slot
  always @(posedge sclk) begin
    int slot;
    slot = edge_count;
    sent_data[slot]  = casc_in_data;
    sent_valid[slot] = casc_in_valid;
    sent_pkt[slot]   = casc_in_pkt;
    edge_count <= edge_count + 1;
    casc_in_blk  <= (slot + 1 >= FIRST_STROBE) && ((slot + 1 - FIRST_STROBE) % BLOCK == 0 || slot + 1 == FIRST_STROBE + 500);
    casc_in_pkt  <= (edge_count > 12) && ($urandom_range(0, 40) == 0);
    casc_in_valid <= (edge_count > 12) && ($urandom_range(0, 5) != 0);
    casc_in_data <= {16'($signed($urandom_range(0, 20000)) - 10000), 16'($signed($urandom_range(0, 20000)) - 10000)};
    if (edge_count > 12 && $urandom_range(0, 60) == 0) begin
      casc_in_pkt  <= 1'b1;
      casc_in_data <= {4'd3, 4'($urandom_range(0, 15)), 24'($urandom)};
    end
  end

  // Measure how long each beam sample waits in the output buffer
  always @(posedge u_dut.pclk) begin
    if (u_dut.u_output_buffer.write_enable) begin
      written_at[u_dut.u_output_buffer.write_address] = $time;
    end
  end

  always @(posedge u_dut.sclk_root) begin
    if (u_dut.u_output_buffer.reading) begin
      longint margin;
      margin = $time - written_at[u_dut.u_output_buffer.read_address];
      least_margin = (margin < least_margin) ? margin : least_margin;
    end
  end

  // Expected beam for the output slot of an input slot
  // The processing reset turns the beam off, and the next block after it is
  // block 0 again. Outputs just after the reset starts are not checked.
  function automatic int beam_of(input int slot);
    int start;
    int position;
    if (slot + LATENCY >= reset_edge && slot < restart_slot) begin
      return 0;
    end
    start = (slot >= restart_slot) ? restart_slot : FIRST_STROBE;
    position = slot - start;
    if (position < 0) begin
      return 0;
    end
    if (position % BLOCK == (position / BLOCK) % BLOCK) begin
      return PEAK;
    end
    return 0;
  endfunction

  function automatic bit beam_is_on(input int slot);
    if (slot + LATENCY >= reset_edge && slot < restart_slot) begin
      return 1'b0;
    end
    return (slot >= FIRST_STROBE);
  endfunction

  function automatic int low16(input logic [15:0] value);
    return int'($signed(value));
  endfunction

  // Check every output against its input 164 slots earlier
  always @(posedge sclk) begin
    #1;
    if (u_dut.u_block_framing.writing && !was_writing && edge_count > RESET_SLOT) begin
      restart_slot = edge_count - 2;
      $display("tile_test: framing restarts at slot %0d", restart_slot);
    end
    was_writing = u_dut.u_block_framing.writing;
    if (edge_count - 1 >= reset_edge && edge_count - 1 <= reset_edge + RESET_SETTLE) begin
      // skip the outputs that the reset cuts off
    end else if (edge_count > LATENCY + 2 && edge_count - 1 - LATENCY < SLOTS) begin
      int          slot;
      logic [31:0] word;
      logic        want_blk;
      slot = edge_count - 1 - LATENCY;
      word = sent_data[slot];
      want_blk = (slot >= FIRST_STROBE) && ((slot - FIRST_STROBE) % BLOCK == 0);
      if (casc_out_blk !== want_blk) begin
        errors++;
        $display("tile_test: slot %0d strobe %b, expected %b", slot, casc_out_blk, want_blk);
      end
      if (sent_pkt[slot]) begin
        logic [31:0] forwarded;
        forwarded = word;
        if (header_wait == 0 && word[31:28] >= 4'd1 && word[31:28] <= 4'd3) begin
          forwarded[27:24] = word[27:24] - 4'd1;
        end
        header_wait = (header_wait == 0 && word[31:28] == 4'd3) ? 1 : 0;
        packets++;
        if (casc_out_data !== forwarded || casc_out_valid !== 1'b1 || casc_out_pkt !== 1'b1) begin
          errors++;
          $display("tile_test: slot %0d packet %h, expected %h", slot, casc_out_data, forwarded);
        end
      end else begin
        header_wait = 0;
        if (!beam_is_on(slot)) begin
          if (casc_out_valid !== sent_valid[slot] || casc_out_pkt !== 1'b0 ||
              casc_out_data !== (sent_valid[slot] ? word : 32'd0)) begin
            errors++;
            $display("tile_test: slot %0d before the beam gives %h valid %b", slot, casc_out_data, casc_out_valid);
          end
        end else begin
          int up_i;
          int up_q;
          int beam_i;
          int beam_q;
          up_i = sent_valid[slot] ? low16(word[31:16]) : 0;
          up_q = sent_valid[slot] ? low16(word[15:0]) : 0;
          beam_i = low16(casc_out_data[31:16]) - up_i;
          beam_q = low16(casc_out_data[15:0]) - up_q;
          if (casc_out_valid !== 1'b1 ||
              beam_i > beam_of(slot) + TOLERANCE || beam_i < beam_of(slot) - TOLERANCE ||
              beam_q > TOLERANCE || beam_q < -TOLERANCE) begin
            errors++;
            $display("tile_test: slot %0d beam %0d %0d, expected %0d 0", slot, beam_i, beam_q, beam_of(slot));
          end
          if (beam_of(slot) != 0) begin
            peaks++;
          end
        end
      end
    end
  end

  initial begin
    #(100000);
    prst_n = 1'b1;
    srst_n = 1'b1;
    wait (edge_count == FIRST_STROBE + LATENCY);
    $display("tile_test: first output slot of block 0 reached");
    wait (edge_count == RESET_SLOT);
    $display("tile_test: %0d slots, %0d beam peaks, %0d packets checked", edge_count, peaks, packets);

    // Reset the processing side alone in mid-traffic
    prst_n = 1'b0;
    reset_edge = edge_count;
    #(RESET_LENGTH);
    prst_n = 1'b1;
    $display("tile_test: processing reset from slot %0d to %0d", reset_edge, edge_count);
    wait (edge_count == SLOTS + LATENCY + 2);
    $display("tile_test: %0d slots, %0d beam peaks, %0d packets checked", edge_count, peaks, packets);
    $display("tile_test: least output buffer margin %0.2f sclk", real'(least_margin) / 11250.0);
    if (errors == 0 && peaks > 20 && packets > 20) begin
      $display("tile_test: PASS");
    end else begin
      $display("tile_test: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
