// Frame tag queue
module ttd_tag_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       push,
  input  logic [7:0] push_tag,
  input  logic       bin_valid,
  input  logic       bin_first,
  output logic       bin_live,
  output logic       frame_first,
  output logic [7:0] frame_tag
);

  logic       queue_clk;
  logic       pop;
  logic       output_live;
  logic [1:0] entry_valid;
  logic [7:0] entry_tag [2];
  logic [1:0] kept_valid;
  logic [7:0] kept_tag [2];

  // A frame's first bin takes the oldest tag, and the frame's bins are live only if one was queued
  assign pop = bin_valid & bin_first;
  assign frame_first = pop & entry_valid[0];
  assign frame_tag = entry_tag[0];
  assign bin_live = bin_valid & (bin_first ? entry_valid[0] : output_live);

  // Drop the head on a pop, then append the pushed tag
  always_comb begin
    if (pop) begin
      kept_valid = {1'b0, entry_valid[1]};
      kept_tag[0] = entry_tag[1];
      kept_tag[1] = entry_tag[1];
    end else begin
      kept_valid = entry_valid;
      kept_tag[0] = entry_tag[0];
      kept_tag[1] = entry_tag[1];
    end
  end

  ttd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (push | pop),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_tag[0] <= '0;
      entry_tag[1] <= '0;
      output_live <= 1'b0;
    end else begin
      entry_tag[0] <= kept_tag[0];
      entry_tag[1] <= kept_tag[1];
      entry_valid <= kept_valid;
      if (push && !kept_valid[0]) begin
        entry_valid[0] <= 1'b1;
        entry_tag[0] <= push_tag;
      end else if (push) begin
        entry_valid[1] <= 1'b1;
        entry_tag[1] <= push_tag;
      end
      if (pop) begin
        output_live <= entry_valid[0];
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && push && kept_valid[1]) begin
      assert (1'b0) else $error("ttd_tag_queue: third frame queued before the oldest left the FFT");
    end
  end

endmodule
