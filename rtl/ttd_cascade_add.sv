// Cascade add and east port
module ttd_cascade_add (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] delayed_data,
  input  logic        delayed_valid,
  input  logic        delayed_pkt,
  input  logic        delayed_blk,
  input  logic        beam_on,
  input  logic [31:0] beam_data,
  output logic [31:0] casc_out_data,
  output logic        casc_out_valid,
  output logic        casc_out_pkt,
  output logic        casc_out_blk
);

  localparam logic [3:0] TYPE_COEFFICIENT = 4'd3;

  logic        expect_data;
  logic        is_header;
  logic [3:0]  packet_type;
  logic        known_type;
  logic [31:0] forwarded;
  logic [15:0] sum_i;
  logic [15:0] sum_q;

  // Tell headers from coefficient data words
  assign packet_type = delayed_data[31:28];
  assign is_header = delayed_pkt && !expect_data;
  assign known_type = (packet_type == 4'd1) || (packet_type == 4'd2) || (packet_type == TYPE_COEFFICIENT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_data <= 1'b0;
    end else begin
      expect_data <= is_header && (packet_type == TYPE_COEFFICIENT);
    end
  end

  // Count the hop down in a forwarded header
  always_comb begin
    forwarded = delayed_data;
    if (is_header && known_type) begin
      forwarded[27:24] = delayed_data[27:24] - 4'd1;
    end
  end

  // Add with saturation
  function automatic logic [15:0] add_saturate(input logic signed [15:0] left, input logic signed [15:0] right);
    logic signed [16:0] total;
    total = 17'(left) + 17'(right);
    if (total > 17'sd32767) begin
      return 16'h7fff;
    end else if (total < -17'sd32768) begin
      return 16'h8000;
    end
    return total[15:0];
  endfunction

  assign sum_i = add_saturate(delayed_data[31:16], beam_data[31:16]);
  assign sum_q = add_saturate(delayed_data[15:0], beam_data[15:0]);

  // Drive the east port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      casc_out_data  <= '0;
      casc_out_valid <= 1'b0;
      casc_out_pkt   <= 1'b0;
      casc_out_blk   <= 1'b0;
    end else begin
      casc_out_pkt <= delayed_pkt;
      casc_out_blk <= delayed_blk;
      if (delayed_pkt) begin
        casc_out_data  <= forwarded;
        casc_out_valid <= 1'b1;
      end else if (beam_on) begin
        casc_out_data  <= delayed_valid ? {sum_i, sum_q} : beam_data;
        casc_out_valid <= 1'b1;
      end else begin
        casc_out_data  <= delayed_valid ? delayed_data : 32'd0;
        casc_out_valid <= delayed_valid;
      end
    end
  end

endmodule
