// Two-port SRAM wrapper
module ttd_sram_2p (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] macro_dout;

  // Port A writes, port B reads. The datasheet asks for DLY high, and BIST is unused.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (wr_clk),
    .A_MEN       (wr_en),
    .A_WEN       (wr_en),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (rd_clk),
    .B_MEN       (rd_en),
    .B_WEN       (1'b0),
    .B_REN       (rd_en),
    .B_ADDR      (rd_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_dout),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Capture read data at the macro's pins
  always_ff @(posedge rd_clk) begin
    rd_data <= macro_dout;
  end

  // The macro has no collision logic: a read of the word being written returns an undefined word.
  always @(posedge rd_clk) begin
    if (rd_en && wr_en && rd_addr == wr_addr) begin
      assert (1'b0) else $error("ttd_sram_2p: read and write of address %0d in one cycle", rd_addr);
    end
  end

endmodule
