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

// Clock mux reversal probe
module clock_mux_probe (
  input logic clk_w,
  input logic clk_n,
  input logic select_w,
  input logic request_n,
  input logic clk_out,
  input logic gated_w,
  input logic gated_n
);

  int      edges = 0;
  bit      open = 1'b0;
  int      commit_edge;
  int      fall_offset;
  bit      pulse_n_seen;
  bit      reversed;
  int      pulses;
  realtime last_root = 0.0;
  realtime commit_time;
  realtime pause_from;
  realtime period = 0.0;
  realtime last_w = 0.0;
  int      reversals = 0;
  int      offset_low = 1000;
  int      offset_high = -1;
  realtime most_lost = 0.0;
  realtime longest_pause = 0.0;
  realtime nearest_n = 1.0e9;

  // Count pclk_w edges
  always @(posedge clk_w) begin
    if (last_w > 0.0) period = $realtime - last_w;
    last_w = $realtime;
    edges++;
  end

  // Note how close a pclk_n edge comes after a pclk_w edge, zero when they meet
  always @(posedge clk_n) begin
    if (last_w > 0.0 && $realtime - last_w < nearest_n) nearest_n = $realtime - last_w;
  end

  // Open a handover at its commit, the edge at which the request to pclk_n rises
  always @(posedge request_n) begin
    open = 1'b1;
    commit_edge = edges;
    commit_time = $realtime;
    pause_from = last_root;
    pulses = 0;
    pulse_n_seen = 1'b0;
    fall_offset = select_w === 1'b0 ? 0 : -1;
    reversed = fall_offset == 0;
  end

  // A handover is reversed when the synchronized select falls no later than the first pclk_n
  // pulse. Note how many pclk_w edges after the commit it falls.
  always @(negedge select_w) begin
    if (open && fall_offset < 0) begin
      fall_offset = edges - commit_edge;
      reversed = !pulse_n_seen;
    end
  end

  // Measure the pause and the lost pclk_w progress at the first pclk_w pulse after the commit
  // The pause runs from the last root pulse at or before the commit, and each root pulse in it
  // makes up one pclk_w period.
  always @(posedge clk_out) begin
    if (open && $realtime > commit_time) begin
      pulses++;
      if (gated_n) pulse_n_seen = 1'b1;
      if (gated_w) begin
        open = 1'b0;
        if (reversed) begin
          reversals++;
          if (fall_offset < offset_low) offset_low = fall_offset;
          if (fall_offset > offset_high) offset_high = fall_offset;
          if ($realtime - pause_from > longest_pause) longest_pause = $realtime - pause_from;
          if ($realtime - pause_from - pulses * period > most_lost) most_lost = $realtime - pause_from - pulses * period;
        end
      end
    end
    last_root = $realtime;
  end

  final begin
    $display("MUXPROBE reversals %0d offsets %0d to %0d longest pause %0.3f ns most lost %0.3f ns, pclk_n edges from %0.3f ns after a pclk_w edge",
             reversals, reversals > 0 ? offset_low : -1, offset_high, longest_pause, most_lost, nearest_n);
  end

endmodule

bind ttd_clock_mux clock_mux_probe u_mux_probe (.*);
