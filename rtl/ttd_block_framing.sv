// Block framing
module ttd_block_framing (
  input  logic       sclk,
  input  logic       sample_rst_n,
  input  logic       sample_cross_rst_n,
  input  logic       pclk,
  input  logic       process_cross_rst_n,
  input  logic       casc_in_blk,
  output logic       started,
  output logic [5:0] slot,
  output logic       blk_start,
  output logic       cross_blk_start,
  output logic       writing,
  output logic [7:0] block_tag,
  output logic       frame_start,
  output logic [7:0] frame_tag
);

  localparam logic [5:0] LAST_SLOT = 6'd47;
  localparam logic [7:0] BLOCK_SIZE = 8'd48;
  localparam logic [7:0] START_FILL = 8'd20;
  localparam logic [6:0] FRAME_SPACING = 7'd66;
  localparam logic [6:0] FRAME_LENGTH = 7'd64;
  localparam logic [7:0] OVERLAP = 8'd16;

  logic       cross_live;
  logic [7:0] write_count;
  logic [7:0] write_count_next;
  logic [7:0] write_gray;
  logic [7:0] seen_gray;
  logic [7:0] seen_count;
  logic [7:0] fill;
  logic       ready;
  logic [7:0] frame_base;
  logic [6:0] spacing;

  // Count slots from the first strobe
  always_ff @(posedge sclk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      started   <= 1'b0;
      slot      <= '0;
      blk_start <= 1'b0;
    end else if (started) begin
      slot      <= (slot == LAST_SLOT) ? 6'd0 : slot + 6'd1;
      blk_start <= (slot == LAST_SLOT);
    end else begin
      started   <= casc_in_blk;
      slot      <= '0;
      blk_start <= casc_in_blk;
    end
  end

  // Pass a block start to the crossing side only if that side took its first sample
  // The block counter runs on the sample reset, which the sample crossing reset
  // follows by some edges. cross_live shows that the crossing side was out of
  // reset at the edge that loaded blk_start, so the west registers of the
  // channels took the block's first sample there. Every crossing register that
  // acts on a block start takes cross_blk_start.
  always_ff @(posedge sclk or negedge sample_cross_rst_n) begin
    if (!sample_cross_rst_n) begin
      cross_live <= 1'b0;
    end else begin
      cross_live <= 1'b1;
    end
  end

  assign cross_blk_start = blk_start && cross_live;

  // Count the channels' overlap writes
  // The channels take cross_blk_start one edge after blk_start is loaded and write sample 0
  // at the edge after that, so the count steps at exactly their write edges.
  assign write_count_next = write_count + 8'd1;

  always_ff @(posedge sclk or negedge sample_cross_rst_n) begin
    if (!sample_cross_rst_n) begin
      writing     <= 1'b0;
      block_tag   <= '0;
      write_count <= '0;
      write_gray  <= '0;
    end else begin
      writing <= writing || cross_blk_start;
      if (cross_blk_start) begin
        block_tag <= writing ? block_tag + 8'd1 : 8'd0;
      end
      if (writing) begin
        write_count <= write_count_next;
        write_gray  <= write_count_next ^ (write_count_next >> 1);
      end
    end
  end

  // Pass the count to pclk
  ttd_sync #(
    .WIDTH (8)
  ) u_count_sync (
    .clk   (pclk),
    .rst_n (process_cross_rst_n),
    .d     (write_gray),
    .q     (seen_gray)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      seen_count[bit_index] = ^(seen_gray >> bit_index);
    end
  end

  // Start a frame once 20 samples of its block are written
  // Only frame_start hangs on the count comparison. The tag, base and spacing
  // step one cycle later, so frame_tag stays valid with frame_start.
  assign fill = seen_count - frame_base;
  assign ready = (fill >= START_FILL) && !fill[7] && (spacing == '0) && !frame_start;

  always_ff @(posedge pclk or negedge process_cross_rst_n) begin
    if (!process_cross_rst_n) begin
      frame_start <= 1'b0;
      frame_tag   <= '0;
      frame_base  <= '0;
      spacing     <= '0;
    end else begin
      frame_start <= ready;
      if (frame_start) begin
        frame_tag  <= frame_tag + 8'd1;
        frame_base <= frame_base + BLOCK_SIZE;
        spacing    <= FRAME_SPACING - 7'd2;
      end else if (spacing != '0) begin
        spacing <= spacing - 7'd1;
      end
    end
  end

  // Check that every frame read finds its sample written
  // The channels read frame sample i in the cycle i + 1 after frame_start. The
  // check uses the write count itself, because the synchronized count trails
  // it by up to three cycles, which the margin at a ratio of 2.25 does not cover.
  logic [7:0] read_tag;
  logic [6:0] read_position;
  logic [7:0] read_address;
  logic [7:0] read_lead;

  assign read_tag = frame_tag - 8'd1;
  assign read_position = FRAME_LENGTH - spacing;
  assign read_address = (read_tag * BLOCK_SIZE) - OVERLAP + {1'b0, read_position};
  assign read_lead = write_count - read_address;

  // Check only once the reset has acted, and not the state of power-up
  logic checking = 1'b0;

  always_ff @(posedge pclk) begin
    if (!process_cross_rst_n) begin
      checking <= 1'b1;
    end
  end

  frame_overrun : assert property (
    @(posedge pclk) disable iff (!process_cross_rst_n || !sample_cross_rst_n || !checking)
    (spacing != '0) && (spacing <= FRAME_LENGTH) && (read_tag != '0 || read_position >= 7'(OVERLAP))
      |-> (read_lead != '0) && !read_lead[7]
  ) else $error("ttd_block_framing: frame %0d reads address %0d before it is written", read_tag, read_address);

endmodule
