// Pending configuration queue
module ttd_pending_queue #(
  parameter int WIDTH = 13
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write_en,
  input  logic [7:0]       write_block,
  input  logic [WIDTH-1:0] write_value,
  input  logic             frame_first,
  input  logic [7:0]       frame_tag,
  output logic [WIDTH-1:0] value
);

  logic             queue_clk;
  logic             change_valid;
  logic [7:0]       change_block;
  logic [WIDTH-1:0] change_value;
  logic [1:0]       entry_valid;
  logic [7:0]       entry_block [2];
  logic [WIDTH-1:0] entry_value [2];
  logic [WIDTH-1:0] active;
  logic [1:0]       hit;
  logic [1:0]       merged_valid;
  logic [7:0]       merged_block [2];
  logic [WIDTH-1:0] merged_value [2];
  logic [1:0]       match;

  ttd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (write_en | change_valid | frame_first),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  // Register the change at the port
  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      change_valid <= 1'b0;
      change_block <= '0;
      change_value <= '0;
    end else begin
      change_valid <= write_en;
      change_block <= write_block;
      change_value <= write_value;
    end
  end

  // Replace the entry of the same block, else take a free entry, else drop
  assign hit[0] = entry_valid[0] && entry_block[0] == change_block;
  assign hit[1] = entry_valid[1] && entry_block[1] == change_block;

  always_comb begin
    merged_valid = entry_valid;
    merged_block = entry_block;
    merged_value = entry_value;
    if (change_valid) begin
      if (hit[0]) begin
        merged_value[0] = change_value;
      end else if (hit[1]) begin
        merged_value[1] = change_value;
      end else if (!entry_valid[0]) begin
        merged_valid[0] = 1'b1;
        merged_block[0] = change_block;
        merged_value[0] = change_value;
      end else if (!entry_valid[1]) begin
        merged_valid[1] = 1'b1;
        merged_block[1] = change_block;
        merged_value[1] = change_value;
      end
    end
  end

  // Apply the entry of the frame's block from its first bin on
  assign match[0] = frame_first && merged_valid[0] && merged_block[0] == frame_tag;
  assign match[1] = frame_first && merged_valid[1] && merged_block[1] == frame_tag;

  always_comb begin
    if (match[0]) begin
      value = merged_value[0];
    end else if (match[1]) begin
      value = merged_value[1];
    end else begin
      value = active;
    end
  end

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_block[0] <= '0;
      entry_block[1] <= '0;
      entry_value[0] <= '0;
      entry_value[1] <= '0;
      active <= '0;
    end else begin
      entry_valid <= merged_valid & ~match;
      entry_block[0] <= merged_block[0];
      entry_block[1] <= merged_block[1];
      entry_value[0] <= merged_value[0];
      entry_value[1] <= merged_value[1];
      active <= value;
    end
  end

endmodule
