// Output buffer margin probe
module output_margin_probe (
  input logic       pclk,
  input logic       sclk,
  input logic       write_enable,
  input logic [7:0] write_address,
  input logic       reading,
  input logic [7:0] read_address
);

  realtime written [256];
  realtime least = 1.0e9;
  int      reads = 0;

  // Note the time of every beam write
  always @(posedge pclk) begin
    if (write_enable) begin
      written[write_address] = $realtime;
    end
  end

  // Measure each read against the write of its word
  always @(posedge sclk) begin
    if (reading && written[read_address] > 0.0) begin
      reads++;
      if ($realtime - written[read_address] < least) begin
        least = $realtime - written[read_address];
      end
    end
  end

  final begin
    $display("MARGIN reads %0d least %0.3f ns", reads, least);
  end

endmodule

bind ttd_output_buffer output_margin_probe u_margin_probe (.*);
