// Clock mux pulse, stop and reversal test
`timescale 1ps / 1ps

module clock_mux_test;

  localparam int HALF_W = 3750;
  localparam int HALF_N = 5625;
  localparam int PERIOD_W = 2 * HALF_W;
  localparam int PERIOD_N = 2 * HALF_N;
  localparam int MIN_PULSE = HALF_W;
  localparam int HOLD_CYCLES = 128;
  localparam int HOLD_TIME = HOLD_CYCLES * PERIOD_W;
  localparam int SELECT_CHANGES = 4000;
  localparam int STOPS = 300;
  localparam int REVERSAL_BOUND = 4 * PERIOD_N + PERIOD_W;

  // A stop must be reported within this many pclk_w edges, the length of a whole
  // handover and its return with every synchronizer one edge late
  localparam int STOP_LIMIT = 16;

  logic clk_w = 1'b0;
  logic clk_n = 1'b0;
  logic stop_request = 1'b1;
  logic select = 1'b0;
  logic stopped;
  logic clk_out;

  int     phase_w;
  int     phase_n;
  bit     aligned;
  int     errors = 0;
  bit     checking = 1'b0;
  int     select_changes = 0;

  ttd_clock_mux #(
    .HOLD_CYCLES (HOLD_CYCLES)
  ) u_dut (
    .clk_w        (clk_w),
    .clk_n        (clk_n),
    .stop_request (stop_request),
    .select       (select),
    .stopped      (stopped),
    .clk_out      (clk_out)
  );

  function automatic void error(string message);
    errors++;
    if (errors <= 20) $display("clock_mux_test: ERROR at %0t: %0s", $time, message);
  endfunction

  // Run both clocks from random phases
  // One process toggles both, so that with +aligned, where every pclk_n edge falls on a pclk_w
  // edge as when one generator makes both, the registers of both clocks take the values from
  // before the edge, as flip-flops with no skew between their clocks do.
  initial begin
    longint next_w;
    longint next_n;
    aligned = $test$plusargs("aligned");
    phase_w = $urandom_range(1, PERIOD_W);
    phase_n = aligned ? phase_w + HALF_W * $urandom_range(0, 2) : $urandom_range(1, PERIOD_N);
    next_w = phase_w;
    next_n = phase_n;
    forever begin
      #((next_w < next_n ? next_w : next_n) - $time);
      if ($time == next_w) begin
        clk_w = !clk_w;
        next_w += HALF_W;
      end
      if ($time == next_n) begin
        clk_n = !clk_n;
        next_n += HALF_N;
      end
    end
  end

  // Note the latest rising edge of each clock and of the root
  longint last_rise_w = -1;
  longint last_rise_n = -1;
  longint last_rise_root = -1;

  always @(posedge clk_w) last_rise_w = $time;
  always @(posedge clk_n) last_rise_n = $time;

  // Check that each gate enable changes only right after an edge of its own clock
  always @(u_dut.u_gate_w.enable) begin
    if ($time > 0 && $time != last_rise_w)
      error($sformatf("the pclk_w gate enable changes %0d ps after a pclk_w edge", $time - last_rise_w));
  end

  always @(u_dut.u_gate_n.enable) begin
    if ($time > 0 && $time != last_rise_n)
      error($sformatf("the pclk_n gate enable changes %0d ps after a pclk_n edge", $time - last_rise_n));
  end

  // Measure every phase of the root, and count its pulses
  longint last_edge = -1;
  int     pulses = 0;
  int     pulses_n = 0;
  int     shortest_high = 1000000;
  int     shortest_low = 1000000;

  always @(clk_out) begin
    longint width;
    if (checking && last_edge >= 0) begin
      width = $time - last_edge;
      if (clk_out) begin
        shortest_low = (width < shortest_low) ? int'(width) : shortest_low;
      end else begin
        shortest_high = (width < shortest_high) ? int'(width) : shortest_high;
      end
      if (width < MIN_PULSE) error($sformatf("%0s phase of %0d ps", clk_out ? "low" : "high", width));
    end
    if (checking && stopped === 1'b1 && $time > 0) error("the root changes while stopped is high");
    last_edge = $time;
  end

  // Follow every stop to stopped and the restart
  // stop_request is a pclk_w register, so the values sampled at a pclk_w edge are those that the mux takes.
  bit     request_before = 1'b1;
  bit     stop_open = 1'b0;
  longint stop_edge;
  int     stop_cycles;
  bit     stop_in_handover;
  bit     stop_withdrawn;
  bit     restart_pending = 1'b0;
  int     stopped_cycles = 0;
  int     stops = 0;
  int     stops_in_handover = 0;
  int     stops_withdrawn = 0;
  int     longest_stop = 0;
  int     shortest_stopped = 1000000;

  always @(posedge clk_w) begin
    if (checking && stop_request && !request_before && !stop_open) begin
      stop_open = 1'b1;
      stop_edge = $time;
      stop_cycles = 0;
      stop_in_handover = u_dut.request_n || u_dut.u_gate_n.enable;
      stop_withdrawn = 1'b0;
      stops++;
      if (stop_in_handover) stops_in_handover++;
    end
    if (stop_open) begin
      if (!stop_request) stop_withdrawn = 1'b1;
      if (stopped) begin
        stop_open = 1'b0;
        restart_pending = 1'b1;
        if (stop_withdrawn) stops_withdrawn++;
        if (stop_cycles > longest_stop) longest_stop = stop_cycles;
      end else begin
        stop_cycles++;
        if (stop_cycles == STOP_LIMIT) error($sformatf("no stopped %0d pclk_w edges after a stop", STOP_LIMIT));
      end
    end
    request_before = stop_request;
    if (stopped) begin
      stopped_cycles++;
    end else if (stopped_cycles > 0) begin
      if (checking && stopped_cycles < shortest_stopped) shortest_stopped = stopped_cycles;
      stopped_cycles = 0;
    end
  end

  // Check that no pclk_w pulse passes after the edge that takes a stop, and that the root restarts on pclk_w
  always @(posedge clk_out) begin
    last_rise_root = $time;
    pulses++;
    if (u_dut.gated_n) pulses_n++;
    if (stop_open && $time > stop_edge) begin
      if (u_dut.gated_w) error("a pclk_w pulse passes after the stop was taken");
    end
    if (restart_pending && !stop_open) begin
      restart_pending = 1'b0;
      if (!u_dut.gated_w || u_dut.gated_n)
        error("the root restarts on pclk_n after a stop");
    end
  end

  // Check that stopped rises only while the root is low
  always @(posedge stopped) begin
    if (checking && clk_out) error("stopped rises while the root is high");
  end

  // Measure the pause of every reversed handover
  // The commit is the pclk_w edge at which the pclk_w gate closes and the request to pclk_n rises.
  // A handover is reversed when the synchronized select falls at or after the commit and no later
  // than the first pclk_n pulse. The pause runs from the last root pulse at or before the commit
  // to the first pclk_w pulse after it, and the lost progress is that time less one pclk_w period
  // for each root pulse in it.
  bit     commit_open = 1'b0;
  longint commit_time;
  longint pause_from;
  int     commit_pulses;
  bit     select_fell;
  bit     pulse_n_seen;
  bit     reversed;
  bit     commit_stopped;
  int     reversals = 0;
  longint longest_pause = 0;
  longint most_lost = 0;
  int     most_lost_pulses_n = 0;

  always @(posedge u_dut.request_n) begin
    commit_open = checking;
    commit_time = $time;
    pause_from = last_rise_root;
    commit_pulses = 0;
    select_fell = u_dut.select_w === 1'b0;
    pulse_n_seen = 1'b0;
    reversed = select_fell;
    commit_stopped = stop_open || restart_pending;
  end

  always @(negedge u_dut.select_w) begin
    if (commit_open && !select_fell) begin
      select_fell = 1'b1;
      reversed = !pulse_n_seen;
    end
  end

  always @(posedge clk_w) begin
    if (commit_open && (stop_open || restart_pending)) commit_stopped = 1'b1;
  end

  always @(posedge clk_out) begin
    longint pause;
    longint lost;
    if (commit_open && $time > commit_time) begin
      commit_pulses++;
      if (u_dut.gated_n) pulse_n_seen = 1'b1;
      if (u_dut.gated_w) begin
        commit_open = 1'b0;
        if (reversed && !commit_stopped) begin
          reversals++;
          pause = $time - pause_from;
          lost = pause - longint'(commit_pulses) * PERIOD_W;
          if (pause > longest_pause) longest_pause = pause;
          if (lost > most_lost) begin
            most_lost = lost;
            most_lost_pulses_n = commit_pulses - 1;
          end
        end
      end
    end
  end

  // Fail a run that hangs, as one whose root never restarts does
  initial begin
    #(64'd5000000000);
    error("the run has not ended after 5 ms");
    $display("clock_mux_test: FAIL with %0d errors", errors);
    $finish;
  end

  // Check that a steady select gives the selected clock, after the wait given in ps
  task automatic check_follows(input logic expected_select, input int wait_time = 200000 + HOLD_TIME);
    longint rise;
    #(wait_time);
    @(posedge clk_out);
    rise = $time;
    @(negedge clk_out);
    if ($time - rise != (expected_select ? HALF_N : HALF_W))
      error($sformatf("select %0d gives a high time of %0d ps", expected_select, $time - rise));
  endtask

  task automatic toggle_select();
    select = !select;
    select_changes++;
  endtask

  // Drive stop_request from a pclk_w register, as the clocking block does
  bit run_wanted = 1'b0;
  int stop_left = 0;

  always @(posedge clk_w) begin
    stop_request <= !run_wanted || stop_left > 0;
    if (stop_left > 0) stop_left--;
  end

  // Stop the root for the given number of pclk_w cycles from the next edge
  // The request is set between edges, so that no process reads it at the edge that sets it.
  task automatic stop_root(int cycles);
    @(posedge clk_w);
    #1;
    stop_left = cycles;
    wait (stop_left == 0);
  endtask

  // Toggle the select at random, often faster than a handover
  task automatic quick_changes();
    repeat ($urandom_range(1, 12)) begin
      case ($urandom_range(0, 3))
        0: #($urandom_range(1, 2000));
        1: #($urandom_range(1, 20000));
        2: #($urandom_range(20000, 80000));
        default: #($urandom_range(1, 200));
      endcase
      toggle_select();
    end
  endtask

  // Raise the select and drop it near the end of the hold, at a random point of a pclk_w cycle
  // The synchronizer takes two edges, so offsets of -2 to 6 cycles put the fall of the synchronized
  // select from before the hold completes to past the commit and the opening of the pclk_n gate. With a stop
  // the root is also stopped 0 to 8 edges after the commit, for 1 to 12 cycles.
  task automatic aimed_reversal(bit with_stop);
    int offset;
    if (select) toggle_select();
    repeat ($urandom_range(3, 20)) @(posedge clk_w);
    #($urandom_range(0, PERIOD_W - 1));
    toggle_select();
    offset = $urandom_range(0, 8) - 2;
    fork
      begin
        repeat (HOLD_CYCLES + offset) @(posedge clk_w);
        #($urandom_range(0, PERIOD_W - 1));
        toggle_select();
      end
      if (with_stop) begin
        fork
          begin
            @(posedge u_dut.request_n);
            repeat ($urandom_range(0, 8)) @(posedge clk_w);
            stop_root($urandom_range(1, 12));
          end
          #(HOLD_TIME + 20 * PERIOD_W);
        join_any
        disable fork;
      end
    join
    repeat ($urandom_range(10, 60)) @(posedge clk_w);
  endtask

  // Stay on pclk_n for a while, and sometimes stop the root there
  task automatic long_stay(bit with_stop);
    if (!select) toggle_select();
    repeat (HOLD_CYCLES + $urandom_range(4, 300)) @(posedge clk_w);
    if (with_stop) stop_root($urandom_range(1, 40));
    #($urandom_range(0, PERIOD_N));
    toggle_select();
  endtask

  // Stop the root at a random time, the select changing meanwhile
  // Half of the stops last one or two cycles, so stop_request falls before stopped is reported.
  task automatic random_stop();
    int cycles;
    cycles = $urandom_range(0, 1) ? $urandom_range(1, 2) : $urandom_range(3, 60);
    fork
      stop_root(cycles);
      if ($urandom_range(0, 1)) quick_changes();
    join
  endtask

  initial begin
    int episode;
    int next_report = 500;
    wait (phase_w > 0);
    $display("clock_mux_test: phases %0d and %0d ps%0s", phase_w, phase_n, aligned ? ", pclk_n edges on pclk_w edges" : "");

    // Start from all ones with +start_running, which must be a stopped mux, so every check
    // applies from the first edge. Otherwise clear the mux from its power-up state with a stop.
    if ($test$plusargs("start_running")) begin
      checking = 1'b1;
      restart_pending = 1'b1;
      run_wanted = 1'b1;
      repeat (STOP_LIMIT) @(posedge clk_w);
      if (stopped !== 1'b0 || u_dut.gated_w !== 1'b1 && clk_w) error("the mux does not start from all ones");
      $display("clock_mux_test: started from all ones");
    end else begin
      repeat (4) @(posedge clk_w);
      wait (stopped === 1'b1);
      @(posedge clk_w);
      #1;
      checking = 1'b1;
      restart_pending = 1'b1;
      run_wanted = 1'b1;
      $display("clock_mux_test: stopped from the power-up state, root started");
    end

    // Follow a slow select in both directions, to pclk_n only after the hold
    check_follows(1'b0);
    toggle_select();
    check_follows(1'b0, HOLD_TIME - 20 * PERIOD_W);
    check_follows(1'b1);
    toggle_select();
    check_follows(1'b0);
    $display("clock_mux_test: slow switches done");

    // Mix quick changes, aimed reversals, stays on pclk_n and stops
    while (select_changes < SELECT_CHANGES || stops < STOPS) begin
      episode = $urandom_range(0, 9);
      case (episode)
        0, 1, 2: quick_changes();
        3, 4, 5: aimed_reversal(1'b0);
        6: aimed_reversal(1'b1);
        7: long_stay($urandom_range(0, 1));
        default: random_stop();
      endcase
      if (select_changes >= next_report) begin
        next_report += 500;
        $display("clock_mux_test: %0d select changes, %0d stops, %0d reversals, %0d pulses", select_changes, stops,
                 reversals, pulses);
      end
    end

    // Settle on each clock once more
    if (select) toggle_select();
    check_follows(1'b0);
    toggle_select();
    check_follows(1'b1);
    stop_root(5);
    check_follows(1'b1);
    $display("clock_mux_test: random changes done");

    $display("clock_mux_test: %0d select changes, %0d pulses (%0d of pclk_n), shortest high %0d ps, shortest low %0d ps",
             select_changes, pulses, pulses_n, shortest_high, shortest_low);
    $display("clock_mux_test: %0d stops, %0d during a handover, %0d withdrawn before stopped, stopped at most %0d edges after a stop and high for at least %0d cycles",
             stops, stops_in_handover, stops_withdrawn, longest_stop + 1, shortest_stopped);
    $display("clock_mux_test: %0d reversals, longest pause %0.2f ns, most pclk_w progress lost %0.2f ns with %0d pclk_n pulses, bound %0.2f ns",
             reversals, longest_pause / 1000.0, most_lost / 1000.0, most_lost_pulses_n, REVERSAL_BOUND / 1000.0);
    if (reversals == 0) error("no reversed handover was measured");
    if (stops_in_handover == 0 || stops_withdrawn == 0) error("no stop during a handover, or none withdrawn early");
    if (most_lost > REVERSAL_BOUND)
      error($sformatf("a reversal loses %0.2f ns of pclk_w progress, above the bound of 4 pclk_n periods and 1 pclk_w period",
                      most_lost / 1000.0));
    if (errors == 0) begin
      $display("clock_mux_test: PASS");
    end else begin
      $display("clock_mux_test: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
