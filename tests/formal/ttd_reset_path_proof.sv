// Processing reset of a channel behind the tile's clocking
module ttd_reset_path_proof #(
  parameter int RESET_EDGES = 3
) (
  input logic pclk_w,
  input logic pclk_n,
  input logic sclk,
  input logic mode_sel,
  input logic prst_n,
  input logic srst_n
);

  logic       pclk_root;
  logic       sclk_root;
  logic       sample_rst_n;
  logic       sample_cross_rst_n;
  logic       process_cross_rst_n;
  logic       beam_rst_n;
  logic       channel_rst_n;
  logic [2:0] low_edges = 3'd0;

  // Clocks and synchronizers of the tile, functional mode
  ttd_clocking u_clocking (
    .pclk_w              (pclk_w),
    .pclk_n              (pclk_n),
    .sclk                (sclk),
    .tck                 (1'b0),
    .mode_sel            (mode_sel),
    .test_mode           (1'b0),
    .prst_n              (prst_n),
    .srst_n              (srst_n),
    .pclk_root           (pclk_root),
    .sclk_root           (sclk_root),
    .sample_rst_n        (sample_rst_n),
    .sample_cross_rst_n  (sample_cross_rst_n),
    .process_cross_rst_n (process_cross_rst_n),
    .beam_rst_n          (beam_rst_n)
  );

  // Reset stage of the channel, as in the element channel
  ttd_reset_stage u_process_reset (
    .clk         (pclk_root),
    .async_rst_n (process_cross_rst_n),
    .test_mode   (1'b0),
    .rst_n       (channel_rst_n)
  );

  // Power up with the processing reset asserted
  initial assume (!prst_n);

  // Hold prst_n low for at least four pclk_w edges once it falls, far less than the specification's minimum
  logic       prst_held = 1'b1;
  logic [2:0] prst_edges = 3'd0;

  always @($global_clock) begin
    if (!prst_n) begin
      prst_held <= 1'b1;
    end else if (prst_edges >= 3'd4) begin
      prst_held <= 1'b0;
    end
  end

  always_ff @(posedge pclk_w) begin
    prst_edges <= !prst_held ? 3'd0 : (prst_edges == 3'd7 ? 3'd7 : prst_edges + 3'd1);
  end

  always @(*) begin
    if (prst_held && prst_edges < 3'd4) assume (!prst_n);
  end

  // Check from the first clear of the processing crossing reset on
  // The clock mux and the clear have no reset, so a start from any state may
  // release a channel reset that no clear asserted. The synchronizer takes
  // its tied input in two root edges, so a later fall is the clear's.
  logic [1:0] root_edges = 2'd0;
  logic       cross_before = 1'b0;
  logic       checking = 1'b0;

  always_ff @(posedge pclk_root) begin
    root_edges <= (root_edges == 2'd3) ? 2'd3 : root_edges + 2'd1;
  end

  always @($global_clock) begin
    cross_before <= process_cross_rst_n;
    if (cross_before && !process_cross_rst_n && root_edges >= 2'd2) begin
      checking <= 1'b1;
    end
  end

  // Count the processing edges that find the channel in reset
  always_ff @(posedge pclk_root) begin
    low_edges <= (channel_rst_n || !checking) ? 3'd0 : (low_edges == 3'd7 ? 3'd7 : low_edges + 3'd1);
  end

  // Every release follows at least RESET_EDGES edges in reset
  always_ff @(posedge pclk_root) begin
    if (checking && channel_rst_n && low_edges != 3'd0) begin
      assert (low_edges >= 3'(RESET_EDGES));
    end
    cover (channel_rst_n && low_edges == 3'(RESET_EDGES));
  end

endmodule
