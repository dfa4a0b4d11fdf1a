// Configuration bursts and reset releases on an RTL without the processing clear
`define RESET_BENCH_WITHOUT_MONITOR
`include "tests/bench/ttd_reset_config_tb.sv"

module ttd_reset_config_pre_tb;
  ttd_reset_config_tb bench ();
endmodule
