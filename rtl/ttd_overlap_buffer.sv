// Overlap buffer
module ttd_overlap_buffer (
  input  logic        sclk,
  input  logic        srst_n,
  input  logic [15:0] elem_i,
  input  logic [15:0] elem_q,
  input  logic        elem_valid,
  input  logic        blk_start,
  input  logic        pclk,
  input  logic        read_en,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data
);

  logic [15:0] west_i;
  logic [15:0] west_q;
  logic        west_valid;
  logic [31:0] sample_word;
  logic        write_active;
  logic [7:0]  write_addr;

  // Register the element stream at the west edge
  always_ff @(posedge sclk or negedge srst_n) begin
    if (!srst_n) begin
      west_i <= '0;
      west_q <= '0;
      west_valid <= 1'b0;
    end else begin
      west_i <= elem_i;
      west_q <= elem_q;
      west_valid <= elem_valid;
    end
  end

  // Zero a sample without valid
  always_ff @(posedge sclk or negedge srst_n) begin
    if (!srst_n) begin
      sample_word <= '0;
    end else if (west_valid) begin
      sample_word <= {west_i, west_q};
    end else begin
      sample_word <= '0;
    end
  end

  // Write from the first block start on, one address per edge
  always_ff @(posedge sclk or negedge srst_n) begin
    if (!srst_n) begin
      write_active <= 1'b0;
      write_addr <= '0;
    end else begin
      if (blk_start) begin
        write_active <= 1'b1;
      end
      if (write_active) begin
        write_addr <= write_addr + 8'd1;
      end
    end
  end

  ttd_sram_2p u_sram (
    .wr_clk  (sclk),
    .wr_en   (write_active),
    .wr_addr (write_addr),
    .wr_data (sample_word),
    .rd_clk  (pclk),
    .rd_en   (read_en),
    .rd_addr (read_addr),
    .rd_data (read_data)
  );

endmodule
