// Tag queue against a changed copy, in the channel's frame order
module ttd_tag_queue_proof (
  input logic       clk,
  input logic       rst_n,
  input logic       push,
  input logic [7:0] push_tag,
  input logic       bin_valid,
  input logic       bin_first
);

  logic       pop;
  logic [1:0] depth;
  logic       pushed;
  logic [1:0] pops;
  logic       started = 1'b0;
  logic       original_live;
  logic       original_first;
  logic [7:0] original_tag;
  logic [1:0] original_valid;
  logic [7:0] original_tag_0;
  logic [7:0] original_tag_1;
  logic       original_state_live;
  logic       changed_live;
  logic       changed_first;
  logic [7:0] changed_tag;
  logic [1:0] changed_valid;
  logic [7:0] changed_tag_0;
  logic [7:0] changed_tag_1;
  logic       changed_state_live;

  ttd_tag_queue_read u_original (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .push        (push),
    .push_tag    (push_tag),
    .bin_valid   (bin_valid),
    .bin_first   (bin_first),
    .bin_live    (original_live),
    .frame_first (original_first),
    .frame_tag   (original_tag),
    .state_valid (original_valid),
    .state_tag_0 (original_tag_0),
    .state_tag_1 (original_tag_1),
    .state_live  (original_state_live)
  );

  ttd_tag_queue_changed_read u_changed (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .push        (push),
    .push_tag    (push_tag),
    .bin_valid   (bin_valid),
    .bin_first   (bin_first),
    .bin_live    (changed_live),
    .frame_first (changed_first),
    .frame_tag   (changed_tag),
    .state_valid (changed_valid),
    .state_tag_0 (changed_tag_0),
    .state_tag_1 (changed_tag_1),
    .state_live  (changed_state_live)
  );

  // Count the frames queued since the last reset
  assign pop = bin_valid & bin_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      depth <= 2'd0;
      pushed <= 1'b0;
      pops <= 2'd0;
    end else begin
      depth <= depth + (push ? 2'd1 : 2'd0) - (pop ? 2'd1 : 2'd0);
      if (push) pushed <= 1'b1;
      if (pop && pops != 2'd3) pops <= pops + 2'd1;
    end
  end

  always @(posedge clk) begin
    // Start in reset
    if (!started) assume (!rst_n);
    started <= 1'b1;

    // Frame order of the channel: the first frame after a reset is block 0, a frame
    // start never meets a first bin, a first bin finds two frames, and no third is queued
    if (rst_n && push && !pushed) assume (push_tag == 8'd0);
    if (rst_n) assume (!(push && pop));
    if (rst_n && pop) assume (depth == 2'd2);
    if (rst_n && push) assume (depth < 2'd2);

    // Every output that the channel reads agrees
    if (started) begin
      assert (changed_live == original_live);
      assert (changed_first == original_first);
      if (original_first) assert (changed_tag == original_tag);
      cover (rst_n && pops == 2'd3 && original_first && original_tag != 8'd0);
    end

    // Invariants for the induction: the count matches the original's valid bits,
    // entry 1 holds the head's tag while one frame is queued, and the copy's
    // state follows the original's as the change allows
    if (started && rst_n) begin
      assert (original_valid == (depth == 2'd0 ? 2'b00 : depth == 2'd1 ? 2'b01 : 2'b11));
      assert (depth != 2'd3);
      assert (pushed == (depth != 2'd0));
      if (depth == 2'd0) assert (original_tag_0 == 8'd0 && original_tag_1 == 8'd0);
      if (depth == 2'd1) assert (original_tag_1 == original_tag_0);
      assert (changed_state_live == original_state_live);
`ifdef VALID_STUCK0
      assert (changed_tag_0 == original_tag_0);
      assert (changed_tag_1 == original_tag_1);
      assert (changed_valid[0] == original_valid[0]);
      if (depth == 2'd2) assert (changed_valid[1]);
`elsif TAG_INVERTED
      assert (changed_valid == original_valid);
      assert (changed_tag_1 == original_tag_1);
      if (depth == 2'd2) assert (changed_tag_0 == original_tag_0);
      if (depth != 2'd2) assert (changed_tag_1 == original_tag_0);
`else
      assert (changed_valid == original_valid);
      assert (changed_tag_0 == original_tag_0);
      assert (changed_tag_1 == original_tag_1);
`endif
    end
  end

endmodule
