// Frame reader against its copy with an unreset read valid
module ttd_frame_reader_proof #(
  parameter int RESET_EDGES = 2
) (
  input logic        clk,
  input logic        rst_n,
  input logic        frame_start,
  input logic [3:0]  frame_tag_low,
  input logic [31:0] read_data
);

  logic               original_read_en;
  logic [7:0]         original_read_addr;
  logic               original_valid;
  logic               original_first;
  logic signed [15:0] original_re;
  logic signed [15:0] original_im;
  logic               changed_read_en;
  logic [7:0]         changed_read_addr;
  logic               changed_valid;
  logic               changed_first;
  logic signed [15:0] changed_re;
  logic signed [15:0] changed_im;
  logic               started = 1'b0;
  logic [2:0]         low_edges = 3'd0;

  // Both copies read the same overlap buffer, which answers the same address alike
  ttd_frame_reader u_original (
    .clk           (clk),
    .rst_n         (rst_n),
    .frame_start   (frame_start),
    .frame_tag_low (frame_tag_low),
    .read_en       (original_read_en),
    .read_addr     (original_read_addr),
    .read_data     (read_data),
    .fft_valid     (original_valid),
    .fft_first     (original_first),
    .fft_re        (original_re),
    .fft_im        (original_im)
  );

  ttd_frame_reader_changed u_changed (
    .clk           (clk),
    .rst_n         (rst_n),
    .frame_start   (frame_start),
    .frame_tag_low (frame_tag_low),
    .read_en       (changed_read_en),
    .read_addr     (changed_read_addr),
    .read_data     (read_data),
    .fft_valid     (changed_valid),
    .fft_first     (changed_first),
    .fft_re        (changed_re),
    .fft_im        (changed_im)
  );

  // Compare one register of both copies
`define SAME(path) assert (u_changed.path == u_original.path);

  // Count the steps since power-up and the edges of the present reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
    low_edges <= rst_n ? 3'd0 : (low_edges == 3'd7 ? 3'd7 : low_edges + 3'd1);
  end

  always_comb begin
    // Start in reset and hold every reset for RESET_EDGES edges
    if (!started) assume (!rst_n);
    if (rst_n && low_edges != 3'd0) assume (low_edges >= 3'(RESET_EDGES));

    // Every output agrees, in reset too
    if (started) begin
      assert (changed_read_en == original_read_en);
      assert (changed_read_addr == original_read_addr);
      assert (changed_valid == original_valid);
      assert (changed_first == original_first);
      assert (changed_re == original_re);
      assert (changed_im == original_im);
    end

    // Invariant for the induction: after the first reset edge the copies hold the same state
    if (started) begin
      `SAME(read_en)
      `SAME(read_addr)
      `SAME(read_count)
      `SAME(before_first_frame)
      `SAME(clear_overlap)
      `SAME(macro_first)
      `SAME(macro_zero)
      `SAME(data_valid)
      `SAME(data_first)
      `SAME(data_zero)
    end

    // The register without reset keeps its value into a reset until the first edge in it
    if (started && (rst_n || low_edges != 3'd0)) begin
      `SAME(macro_valid)
    end

    // Reach the first sample of a frame
    cover (started && rst_n && original_valid && original_first);
  end

endmodule
