// Packet parser
module ttd_packet_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cross_rst_n,
  input  logic [31:0] port_data,
  input  logic        port_pkt,
  input  logic        blk_start,
  input  logic        writing,
  input  logic [7:0]  block_tag,
  output logic        request_valid,
  output logic [44:0] request
);

  localparam logic [3:0] TYPE_DELAY = 4'd1;
  localparam logic [3:0] TYPE_PAGE = 4'd2;
  localparam logic [3:0] TYPE_COEFFICIENT = 4'd3;
  localparam logic [12:0] MAX_DELAY = 13'd4096;

  logic        expect_data;
  logic        is_header;
  logic [3:0]  packet_type;
  logic        addressed;
  logic        row_header;
  logic [4:0]  ahead;
  logic [7:0]  slot_block;
  logic [7:0]  target_block;
  logic [12:0] delay_value;
  logic        take_delay;
  logic        take_page;
  logic        take_coefficient;
  logic        coefficient_pending;
  logic [2:0]  coefficient_select;
  logic [7:0]  coefficient_address;

  // Tell headers from coefficient data words
  // This follows the whole stream, so it runs on the sample reset alone.
  assign packet_type = port_data[31:28];
  assign is_header = port_pkt && !expect_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_data <= 1'b0;
    end else begin
      expect_data <= is_header && (packet_type == TYPE_COEFFICIENT);
    end
  end

  // Decode a header for this tile
  // A slot with blk_start high is the first slot of a block. Before the first
  // block after reset no header is taken. A delay or page header with bit 15
  // set addresses every tile of the row, whatever its hop.
  assign row_header = port_data[15] && ((packet_type == TYPE_DELAY) || (packet_type == TYPE_PAGE));
  assign addressed = is_header && ((port_data[27:24] == 4'd0) || row_header) && (writing || blk_start);
  assign ahead = port_data[20:16];
  assign slot_block = !blk_start ? block_tag : (writing ? block_tag + 8'd1 : 8'd0);
  assign target_block = slot_block + {3'd0, ahead};
  assign take_delay = addressed && (packet_type == TYPE_DELAY) && (ahead != '0);
  assign take_page = addressed && (packet_type == TYPE_PAGE) && (ahead != '0);
  assign take_coefficient = coefficient_pending && port_pkt;

  // Limit the delay to 4096
  // Bit 12 alone decides, because every field with it set is 4096 or more.
  assign delay_value = port_data[12] ? MAX_DELAY : port_data[12:0];

  // Build the request
  // Fields: kind (44:43), all (42), channel (41:40), block or coefficient
  // address (39:32), and delay, page or coefficient data (31:0).
  always_ff @(posedge clk or negedge cross_rst_n) begin
    if (!cross_rst_n) begin
      coefficient_pending <= 1'b0;
      coefficient_select  <= '0;
      coefficient_address <= '0;
      request_valid       <= 1'b0;
      request             <= '0;
    end else begin
      coefficient_pending <= addressed && (packet_type == TYPE_COEFFICIENT);
      if (is_header) begin
        coefficient_select  <= port_data[23:21];
        coefficient_address <= port_data[7:0];
      end
      request_valid <= take_delay || take_page || take_coefficient;
      if (take_coefficient) begin
        request <= {2'd3, coefficient_select, coefficient_address, port_data};
      end else if (take_delay) begin
        request <= {2'd1, port_data[23:21], target_block, 19'd0, delay_value};
      end else if (take_page) begin
        request <= {2'd2, port_data[23:21], target_block, 30'd0, port_data[1:0]};
      end
    end
  end

endmodule
