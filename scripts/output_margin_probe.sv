// Output buffer margin probe
module output_margin_probe (
  input logic       pclk,
  input logic       sclk,
  input logic       process_cross_rst_n,
  input logic       sample_cross_rst_n,
  input logic       write_enable,
  input logic [7:0] write_address,
  input logic       reading,
  input logic [7:0] read_address
);

  realtime written [256];
  bit      fresh [256];
  realtime read_early [256];
  bit      waiting [256];
  realtime last_rise = 0.0;
  realtime margin;
  realtime period;
  realtime least = 1.0e9;
  realtime least_at = 0.0;
  realtime least_period = 0.0;
  real     least_cycles = 1.0e9;
  int      reads = 0;
  int      late = 0;

  // Forget every word when either side of the buffer is reset
  always @(negedge process_cross_rst_n or negedge sample_cross_rst_n) begin
    for (int address = 0; address < 256; address++) begin
      fresh[address] = 1'b0;
      waiting[address] = 1'b0;
    end
  end

  function automatic void count(realtime value, realtime at, realtime read_period);
    if (value < least) begin
      least = value;
      least_at = at;
      least_period = read_period;
    end
    if (read_period > 0.0 && value / read_period < least_cycles) begin
      least_cycles = value / read_period;
    end
  endfunction

  // Note the time of every beam write
  // A word that was read before this write gives a margin below zero, from the read back to the write.
  always @(posedge pclk) begin
    if (write_enable && process_cross_rst_n) begin
      written[write_address] = $realtime;
      fresh[write_address] = 1'b1;
      if (waiting[write_address]) begin
        waiting[write_address] = 1'b0;
        fresh[write_address] = 1'b0;
        late++;
        count(read_early[write_address] - $realtime, read_early[write_address], 0.0);
      end
    end
  end

  // Measure each read against the write of its word, in ns and in sclk periods
  // The period is the one that ends at the read, so that the switch run counts each read at its own rate.
  always @(posedge sclk) begin
    if (reading && sample_cross_rst_n && process_cross_rst_n) begin
      reads++;
      period = last_rise > 0.0 ? $realtime - last_rise : 0.0;
      if (fresh[read_address]) begin
        fresh[read_address] = 1'b0;
        count($realtime - written[read_address], $realtime, period);
      end else begin
        waiting[read_address] = 1'b1;
        read_early[read_address] = $realtime;
      end
    end
    last_rise = $realtime;
  end

  final begin
    for (int address = 0; address < 256; address++) begin
      if (waiting[address]) late++;
    end
    $display("MARGIN reads %0d least %0.3f ns at an sclk period of %0.3f ns, least %0.2f sclk cycles, read at %0.1f ns, %0d late",
             reads, least, least_period, least_cycles, least_at, late);
  end

endmodule

bind ttd_output_buffer output_margin_probe u_margin_probe (.*);
