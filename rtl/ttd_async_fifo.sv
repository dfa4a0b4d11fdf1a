// Asynchronous FIFO
module ttd_async_fifo #(
  parameter int WIDTH = 45,
  parameter int DEPTH = 8
) (
  input  logic             scan_en,
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_ready,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int POINTER_WIDTH = INDEX_WIDTH + 1;

  logic [WIDTH-1:0]         entry [DEPTH];
  logic [DEPTH-1:0]         entry_clk;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer_next;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] write_gray_seen;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer_next;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] read_gray_seen;
  logic                     push;
  logic                     pop;
  logic                     wr_full;

  // Write one entry on its own gated clock
  assign push = wr_valid && !wr_full;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    ttd_clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (push && write_pointer[INDEX_WIDTH-1:0] == INDEX_WIDTH'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index] or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        entry[index] <= '0;
      end else begin
        entry[index] <= wr_data;
      end
    end
  end

  // Step the write pointer in binary and Gray code
  assign write_pointer_next = write_pointer + POINTER_WIDTH'(1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (push) begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  ttd_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_read_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  // Detect full from the top two Gray bits, and drop a write then
  assign wr_full = (write_gray == {~read_gray_seen[POINTER_WIDTH-1:POINTER_WIDTH-2], read_gray_seen[POINTER_WIDTH-3:0]});

  // Check only once the reset has acted, and not the state of power-up
  logic checking = 1'b0;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      checking <= 1'b1;
    end
  end

  // The read side is cleared before the write side, and its pointer jumps to zero in between
  overflow : assert property (
    @(posedge wr_clk) disable iff (!wr_rst_n || !rd_rst_n || !checking)
    wr_valid |-> !wr_full
  ) else $error("ttd_async_fifo: write to a full FIFO is dropped");

  // Read the head entry
  assign pop = rd_ready && rd_valid;
  assign read_pointer_next = read_pointer + POINTER_WIDTH'(1);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  ttd_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_write_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  assign rd_valid = (read_gray != write_gray_seen);
  assign rd_data = entry[read_pointer[INDEX_WIDTH-1:0]];

endmodule
