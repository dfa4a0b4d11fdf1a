// Output buffer
module ttd_output_buffer #(
  parameter int LATENCY = 164
) (
  input  logic               pclk,
  input  logic               process_cross_rst_n,
  input  logic               sum_first,
  input  logic [3:0]         sum_tag,
  input  logic               beam_valid,
  input  logic               beam_first,
  input  logic [5:0]         beam_index,
  input  logic signed [15:0] beam_i,
  input  logic signed [15:0] beam_q,
  input  logic               sclk,
  input  logic               sample_cross_rst_n,
  input  logic               beam_rst_n,
  input  logic               blk_start,
  input  logic               writing,
  output logic               beam_on,
  output logic [31:0]        beam_data
);

  localparam logic [5:0] OVERLAP = 6'd16;
  localparam logic [7:0] READ_LEAD = 8'(LATENCY - 4);

  logic        beam_off_n;
  logic [3:0]  queued_tag [2];
  logic        queue_write;
  logic        queue_read;
  logic        frame_active;
  logic [3:0]  frame_tag;
  logic [7:0]  block_base;
  logic        write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [7:0]  written_count;
  logic [7:0]  written_count_next;
  logic [7:0]  written_gray;
  logic [7:0]  seen_gray;
  logic [7:0]  seen_count;
  logic        reading;
  logic [7:0]  read_address;
  logic        read_issued;

  // Queue the tag of each frame that enters the IFFT
  // Outputs of frame b leave while frame b + 1 enters, so two tags can wait.
  // Tags are kept modulo 16, because 48 times 16 is a multiple of 256.
  always_ff @(posedge pclk or negedge process_cross_rst_n) begin
    if (!process_cross_rst_n) begin
      queued_tag[0] <= '0;
      queued_tag[1] <= '0;
      queue_write   <= 1'b0;
      queue_read    <= 1'b0;
      frame_active  <= 1'b0;
      frame_tag     <= '0;
    end else begin
      if (sum_first) begin
        queued_tag[queue_write] <= sum_tag;
        queue_write             <= !queue_write;
      end
      if (beam_valid && beam_first) begin
        frame_active <= 1'b1;
        frame_tag    <= queued_tag[queue_read];
        queue_read   <= !queue_read;
      end
    end
  end

  // Write kept outputs to 48 b + n
  // The IFFT marks only real frames with beam_first, and once the first one
  // has left, every valid output belongs to a frame. Output 0 is never kept,
  // so the tag taken with beam_first is in place for output 16.
  assign block_base = {frame_tag * 4'd3, 4'd0};

  always_ff @(posedge pclk or negedge process_cross_rst_n) begin
    if (!process_cross_rst_n) begin
      write_enable  <= 1'b0;
      write_address <= '0;
      write_data    <= '0;
    end else begin
      write_enable  <= beam_valid && frame_active && (beam_index >= OVERLAP);
      write_address <= block_base + {2'd0, beam_index - OVERLAP};
      write_data    <= {beam_i, beam_q};
    end
  end

  // Count the writes at the edge that performs them
  assign written_count_next = write_address + 8'd1;

  always_ff @(posedge pclk or negedge process_cross_rst_n) begin
    if (!process_cross_rst_n) begin
      written_count <= '0;
      written_gray  <= '0;
    end else if (write_enable) begin
      written_count <= written_count_next;
      written_gray  <= written_count_next ^ (written_count_next >> 1);
    end
  end

  // Check only once the reset has acted, and not the state of power-up
  logic checking_write = 1'b0;

  always_ff @(posedge pclk) begin
    if (!process_cross_rst_n) begin
      checking_write <= 1'b1;
    end
  end

  contiguous_write : assert property (
    @(posedge pclk) disable iff (!process_cross_rst_n || !checking_write)
    write_enable |-> write_address == written_count
  ) else $error("ttd_output_buffer: write to %0d, expected %0d", write_address, written_count);

  ttd_sram_2p u_sram (
    .wr_clk  (pclk),
    .wr_en   (write_enable),
    .wr_addr (write_address),
    .wr_data (write_data),
    .rd_clk  (sclk),
    .rd_en   (reading),
    .rd_addr (read_address),
    .rd_data (beam_data)
  );

  // Pass the write count to sclk
  ttd_sync #(
    .WIDTH (8)
  ) u_count_sync (
    .clk   (sclk),
    .rst_n (sample_cross_rst_n),
    .d     (written_gray),
    .q     (seen_gray)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      seen_count[bit_index] = ^(seen_gray >> bit_index);
    end
  end

  // Read one sample per slot from block 0's output slot on
  // The address starts LATENCY - 4 below zero at the edge after block 0's
  // first sample was taken, so address 0 reaches the macro at LATENCY - 2.
  always_ff @(posedge sclk or negedge sample_cross_rst_n) begin
    if (!sample_cross_rst_n) begin
      reading      <= 1'b0;
      read_address <= '0;
      read_issued  <= 1'b0;
    end else begin
      if (blk_start && !writing) begin
        read_address <= -READ_LEAD;
      end else begin
        read_address <= read_address + 8'd1;
      end
      reading     <= reading || (writing && read_address == 8'hff);
      read_issued <= reading;
    end
  end

  // Turn the beam off two sclk edges after either reset falls, before the
  // processing root stops and the sample side of the crossings is cleared
  assign beam_off_n = sample_cross_rst_n && beam_rst_n;

  always_ff @(posedge sclk or negedge beam_off_n) begin
    if (!beam_off_n) begin
      beam_on <= 1'b0;
    end else begin
      beam_on <= read_issued;
    end
  end

  // Check that each sample is written before it is read
  logic [7:0] read_margin;

  assign read_margin = seen_count - read_address;

  // Check only once the reset has acted, and not the state of power-up
  logic checking_read = 1'b0;

  always_ff @(posedge sclk) begin
    if (!beam_off_n) begin
      checking_read <= 1'b1;
    end
  end

  output_overrun : assert property (
    @(posedge sclk) disable iff (!beam_off_n || !process_cross_rst_n || !checking_read)
    reading |-> (read_margin != '0) && !read_margin[7]
  ) else $error("ttd_output_buffer: sample %0d read before it is written", read_address);

endmodule
