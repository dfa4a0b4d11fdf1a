// Cascade delay
module ttd_cascade_delay #(
  parameter int LATENCY = 164
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] casc_in_data,
  input  logic        casc_in_valid,
  input  logic        casc_in_pkt,
  input  logic        started,
  input  logic [5:0]  slot,
  input  logic        blk_start,
  output logic [31:0] port_data,
  output logic        port_pkt,
  output logic [31:0] delayed_data,
  output logic        delayed_valid,
  output logic        delayed_pkt,
  output logic        delayed_blk
);

  // The word is written one edge after the port register takes it and read
  // two edges before the east register drives it.
  localparam logic [7:0] READ_OFFSET = 8'(LATENCY - 3);
  localparam int LINE_LENGTH = LATENCY - 1;
  localparam logic [5:0] OUTPUT_SLOT = 6'((LATENCY - 1) % 48);
  localparam logic [2:0] OUTPUT_BLOCKS = 3'((LATENCY - 1) / 48 + 1);

  logic                   port_valid;
  logic                   running;
  logic [7:0]             write_address;
  logic [7:0]             read_address;
  logic [LINE_LENGTH-1:0] valid_line;
  logic [LINE_LENGTH-1:0] pkt_line;
  logic [2:0]             blocks_seen;

  // Register the west cascade port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_data  <= '0;
      port_valid <= 1'b0;
      port_pkt   <= 1'b0;
    end else begin
      port_data  <= casc_in_data;
      port_valid <= casc_in_valid;
      port_pkt   <= casc_in_pkt;
    end
  end

  // Delay the word in the SRAM
  // Both ports idle in reset, where the addresses are not yet 161 apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running       <= 1'b0;
      write_address <= '0;
      read_address  <= -READ_OFFSET;
    end else begin
      running       <= 1'b1;
      write_address <= write_address + 8'd1;
      read_address  <= read_address + 8'd1;
    end
  end

  ttd_sram_2p u_sram (
    .wr_clk  (clk),
    .wr_en   (running),
    .wr_addr (write_address),
    .wr_data (port_data),
    .rd_clk  (clk),
    .rd_en   (running),
    .rd_addr (read_address),
    .rd_data (delayed_data)
  );

  // Delay valid and the packet flag beside it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_line <= '0;
      pkt_line   <= '0;
    end else begin
      valid_line <= {valid_line[LINE_LENGTH-2:0], port_valid};
      pkt_line   <= {pkt_line[LINE_LENGTH-2:0], port_pkt};
    end
  end

  assign delayed_valid = valid_line[LINE_LENGTH-1];
  assign delayed_pkt = pkt_line[LINE_LENGTH-1];

  // Regenerate the strobe from the block counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks_seen <= '0;
    end else if (blk_start && blocks_seen != OUTPUT_BLOCKS) begin
      blocks_seen <= blocks_seen + 3'd1;
    end
  end

  assign delayed_blk = started && (blocks_seen == OUTPUT_BLOCKS) && (slot == OUTPUT_SLOT);

endmodule
