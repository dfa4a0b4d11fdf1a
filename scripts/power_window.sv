// Activity dump of the workload window
`timescale 1ns/1ps

module power_window;
  import ttd_tb_pkg::*;

  string dump_file = "";
  int first_block = 0;
  bit whole_run = 1'b0;
  int start_edge = -1;
  int end_edge = -1;
  int edge_number = 0;
  longint start_ps = -1;

  function automatic longint picoseconds(realtime value);
    return longint'(value * 1000.0);
  endfunction

  // Dump the nets of the tile and of each channel, without the ports of the cells
  task automatic start_dump();
    $dumpfile(dump_file);
    $dumpvars(1, ttd_tile_tb.dut);
    $dumpvars(1, ttd_tile_tb.dut.u_channel0);
    $dumpvars(1, ttd_tile_tb.dut.u_channel1);
    $dumpvars(1, ttd_tile_tb.dut.u_channel2);
    $dumpvars(1, ttd_tile_tb.dut.u_channel3);
  endtask

  initial begin
    if (!$value$plusargs("power_dump=%s", dump_file)) $display("WINDOW FAIL no +power_dump file given");
    void'($value$plusargs("power_first_block=%d", first_block));
    whole_run = $test$plusargs("power_whole_run");
    if (whole_run && dump_file != "") begin
      start_dump();
      start_ps = 0;
    end
  end

  // Follow the bench 1 ns after every sclk edge, once it has counted the edge and checked the outputs
  always @(posedge ttd_tile_tb.sclk) begin
    longint edge_ps;
    edge_ps = picoseconds($realtime);
    #1.0;
    edge_number = ttd_tile_tb.edge_count;

    // Place the window when the workload replay starts
    if (!whole_run && start_edge < 0 && ttd_tile_tb.replay != null && ttd_tile_tb.replay.name == "workload") begin
      start_edge = ttd_tile_tb.replay_base + LATENCY + ttd_tile_tb.replay.first_strobe() + first_block * BLOCK;
      end_edge = ttd_tile_tb.replay_base + ttd_tile_tb.replay.stim.size();
      $display("WINDOW placed on edges %0d to %0d, block %0d on", start_edge, end_edge, first_block);
    end

    // Start the dump one edge early, so that it holds every change at the first edge
    if (edge_number == start_edge - 1 && dump_file != "") start_dump();
    if (edge_number == start_edge) begin
      start_ps = edge_ps;
      if (ttd_tile_tb.casc_out_blk !== 1'b1)
        $display("WINDOW FAIL no output block strobe at edge %0d, where block %0d should leave", edge_number,
                 first_block);
    end

    // Stop after the last input slot of the case
    if (edge_number == end_edge) begin
      $dumpoff;
      $display("WINDOW %0d %0d ps, %0d sclk edges", start_ps, edge_ps, end_edge - start_edge);
    end
  end

  final begin
    if (whole_run) $display("WINDOW %0d %0d ps, whole run", start_ps, picoseconds($realtime));
    else if (end_edge < 0 || edge_number < end_edge) $display("WINDOW FAIL the run ended before the window closed");
  end
endmodule
