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
  realtime last_rise = 0.0;
  realtime margin;
  realtime period;
  realtime least = 1.0e9;
  realtime least_period = 0.0;
  real     least_cycles = 1.0e9;
  int      reads = 0;

  // Note the time of every beam write
  always @(posedge pclk) begin
    if (write_enable) begin
      written[write_address] = $realtime;
    end
  end

  // Measure each read against the write of its word, in ns and in sclk periods
  // The period is the one that ends at the read, so that the switch run counts each read at its own rate.
  always @(posedge sclk) begin
    if (reading && written[read_address] > 0.0) begin
      reads++;
      margin = $realtime - written[read_address];
      period = $realtime - last_rise;
      if (margin < least) begin
        least = margin;
        least_period = period;
      end
      if (last_rise > 0.0 && margin / period < least_cycles) begin
        least_cycles = margin / period;
      end
    end
    last_rise = $realtime;
  end

  final begin
    $display("MARGIN reads %0d least %0.3f ns at an sclk period of %0.3f ns, least %0.2f sclk cycles", reads, least,
             least_period, least_cycles);
  end

endmodule

bind ttd_output_buffer output_margin_probe u_margin_probe (.*);
