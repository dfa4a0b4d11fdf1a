// Banked FFT stage against a copy whose bank select runs ahead by a constant
module ttd_fft_stage_banks_proof #(
  parameter int DEPTH = 32,
  parameter int BANKS = 8,
  parameter int IN_WIDTH = 16,
  parameter int OUT_WIDTH = 17,
  parameter bit HALVE = 1'b0,
  parameter int RESET_EDGES = 2,
  localparam int SELECT_WIDTH = $clog2(BANKS),
  localparam int DELAY_WIDTH = (IN_WIDTH > OUT_WIDTH) ? IN_WIDTH : OUT_WIDTH,
  localparam int BANK_DEPTH = DEPTH / BANKS
) (
  input logic                        clk,
  input logic                        rst_n,
  input logic                        valid,
  input logic [SELECT_WIDTH-1:0]     original_select,
  input logic [SELECT_WIDTH-1:0]     changed_select,
  input logic                        combine,
  input logic                        rotate,
  input logic signed [IN_WIDTH-1:0]  in_re,
  input logic signed [IN_WIDTH-1:0]  in_im
);

  logic                          stage_clk;
  logic signed [OUT_WIDTH-1:0]   original_re;
  logic signed [OUT_WIDTH-1:0]   original_im;
  logic signed [OUT_WIDTH-1:0]   changed_re;
  logic signed [OUT_WIDTH-1:0]   changed_im;
  logic [SELECT_WIDTH-1:0]       offset;
  logic                          started = 1'b0;
  logic [2:0]                    low_edges = 3'd0;
  logic                          previous_rst_n = 1'b0;
  logic [SELECT_WIDTH-1:0]       previous_offset;
  logic [2*DELAY_WIDTH-1:0]      original_line [BANKS][BANK_DEPTH];
  logic [2*DELAY_WIDTH-1:0]      changed_line [BANKS][BANK_DEPTH];

  // Gate the stage clock with the input valid, as the transform does
  ttd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (1'b0),
    .gated_clk   (stage_clk)
  );

  ttd_fft_stage #(
    .DEPTH     (DEPTH),
    .BANKS     (BANKS),
    .IN_WIDTH  (IN_WIDTH),
    .OUT_WIDTH (OUT_WIDTH),
    .HALVE     (HALVE),
    .INVERSE   (1'b0)
  ) u_original (
    .clk         (stage_clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .bank_select (original_select),
    .combine     (combine),
    .rotate      (rotate),
    .in_re       (in_re),
    .in_im       (in_im),
    .out_re      (original_re),
    .out_im      (original_im)
  );

  ttd_fft_stage #(
    .DEPTH     (DEPTH),
    .BANKS     (BANKS),
    .IN_WIDTH  (IN_WIDTH),
    .OUT_WIDTH (OUT_WIDTH),
    .HALVE     (HALVE),
    .INVERSE   (1'b0)
  ) u_changed (
    .clk         (stage_clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .bank_select (changed_select),
    .combine     (combine),
    .rotate      (rotate),
    .in_re       (in_re),
    .in_im       (in_im),
    .out_re      (changed_re),
    .out_im      (changed_im)
  );

  // Gather the banks of both copies as {re, im} words
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_line
    for (genvar word = 0; word < BANK_DEPTH; word++) begin : g_word
      assign original_line[bank][word] = {u_original.g_banked.g_bank[bank].delay_re[word],
                                          u_original.g_banked.g_bank[bank].delay_im[word]};
      assign changed_line[bank][word] = {u_changed.g_banked.g_bank[bank].delay_re[word],
                                         u_changed.g_banked.g_bank[bank].delay_im[word]};
    end
  end

  assign offset = changed_select - original_select;

  // Count the steps since power-up and the edges of the present reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
    low_edges <= rst_n ? 3'd0 : (low_edges == 3'd7 ? 3'd7 : low_edges + 3'd1);
    previous_rst_n <= rst_n;
    previous_offset <= offset;
  end

  always_comb begin
    // Start in reset, hold every reset for RESET_EDGES edges, and move the copy's
    // select against the original's only while the reset is asserted
    if (!started) assume (!rst_n);
    if (rst_n && low_edges != 3'd0) assume (low_edges >= 3'(RESET_EDGES));
    if (started && previous_rst_n && rst_n) assume (offset == previous_offset);

    // Every output agrees, and bank b of the original equals bank b + offset of the copy
    if (started) begin
      assert (changed_re == original_re);
      assert (changed_im == original_im);
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int word = 0; word < BANK_DEPTH; word++) begin
          assert (changed_line[SELECT_WIDTH'(bank + offset)][word] == original_line[bank][word]);
        end
      end
    end

    // Reach a combined output from a bank that the offset moved
    cover (started && rst_n && combine && offset != '0 && original_re != '0);
  end

endmodule
