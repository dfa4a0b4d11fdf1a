// Channel configuration
module ttd_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request_valid,
  input  logic [44:0] request,
  output logic [3:0]  cfg_delay_we,
  output logic [12:0] cfg_delay,
  output logic [3:0]  cfg_page_we,
  output logic [1:0]  cfg_page,
  output logic [7:0]  cfg_block,
  output logic [3:0]  cfg_coef_we,
  output logic [7:0]  cfg_coef_addr,
  output logic [31:0] cfg_coef_data
);

  logic [1:0]  kind;
  logic [3:0]  channels;
  logic [7:0]  target;
  logic [31:0] value;

  // Decode the request
  assign kind = request[44:43];
  assign channels = request[42] ? 4'b1111 : (4'b0001 << request[41:40]);

  // Drive the addressed channels
  // One target and one value register serve every field, because only the
  // written field of a request is read by the channels.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_delay_we  <= '0;
      cfg_page_we   <= '0;
      cfg_coef_we   <= '0;
      target        <= '0;
      value         <= '0;
    end else begin
      cfg_delay_we <= (request_valid && kind == 2'd1) ? channels : 4'd0;
      cfg_page_we  <= (request_valid && kind == 2'd2) ? channels : 4'd0;
      cfg_coef_we  <= (request_valid && kind == 2'd3) ? channels : 4'd0;
      if (request_valid) begin
        target <= request[39:32];
        value  <= request[31:0];
      end
    end
  end

  assign cfg_block = target;
  assign cfg_coef_addr = target;
  assign cfg_delay = value[12:0];
  assign cfg_page = value[1:0];
  assign cfg_coef_data = value;

endmodule
