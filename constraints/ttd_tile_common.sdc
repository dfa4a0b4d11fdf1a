# Tile constraints

# Take the periods of the mode at the grade
source [file join [file dirname [info script]] ttd_grade.sdc]
set sclk_period [expr {$mode eq "n" ? $sclk_n_period : $sclk_w_period}]

# Create the clocks on ports
create_clock -name pclk_w -period $pclk_w_period [get_ports pclk_w]
create_clock -name pclk_n -period $pclk_n_period [get_ports pclk_n]
create_clock -name sclk -period $sclk_period [get_ports sclk]
create_clock -name tck -period 40.0 [get_ports tck]

# Set uncertainty
set_clock_uncertainty -setup 0.25 [get_clocks {pclk_w pclk_n}]
set_clock_uncertainty -setup 0.35 [get_clocks sclk]
set_clock_uncertainty -setup 1.0 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold the test pins
set shift [expr {$mode eq "shift" ? 1 : 0}]
# Hold test_mode at its mode value, so that the test muxes pass tck in shift and the functional roots otherwise.
set_case_analysis $shift [get_ports test_mode]
# Keep scan_en high through the whole shift and low in W and N. Capture is not a mode of its own.
set_case_analysis $shift [get_ports scan_en]

# Select the processing clock
if {$mode eq "w"} {
  # Open the pclk_w gate of the clock mux and close the pclk_n gate, as the select registers hold them in mode W.
  set_case_analysis 1 [get_pins *u_gate_w?u_icg/GATE]
  set_case_analysis 0 [get_pins *u_gate_n?u_icg/GATE]
} elseif {$mode eq "n"} {
  # Open the pclk_n gate of the clock mux and close the pclk_w gate, as the select registers hold them in mode N.
  set_case_analysis 0 [get_pins *u_gate_w?u_icg/GATE]
  set_case_analysis 1 [get_pins *u_gate_n?u_icg/GATE]
}

# Set drivers and loads
# Leave the drivers out when timing views are written, because a view counts the clock port's driver into every arc.
if {![info exists ::env(TTD_VIEW_SDC)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.01 [all_outputs]

# Derate for variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Find the reference registers
source /opt/signoff/sdc.tcl
set port_clock [expr {$shift ? "tck" : "sclk"}]
set port_reference [at_mean_arrival $port_clock]

# Time the west element streams
set element_inputs [get_ports {elem*}]
set_input_delay {*}$port_reference -max 4.5 $element_inputs
set_input_delay {*}$port_reference -min 0.5 $element_inputs

# Time the west cascade input
set cascade_inputs [get_ports {casc_in_*}]
set_input_delay {*}$port_reference -max 5.5 $cascade_inputs
set_input_delay {*}$port_reference -min 0.5 $cascade_inputs

# Time the east cascade output
set cascade_outputs [get_ports {casc_out_*}]
set_output_delay {*}$port_reference -max 5.0 $cascade_outputs
set_output_delay {*}$port_reference -min 0.0 $cascade_outputs

# Time the scan chains
# Chain 0 of the tile and of each channel holds sclk registers, the others processing registers.
set sample_chains {0 4 8 12 16}
if {$shift} {
  set_input_delay {*}$port_reference -max 8.0 [get_ports scan_in*]
  set_input_delay {*}$port_reference -min 0.5 [get_ports scan_in*]
  set_output_delay {*}$port_reference -max 8.0 [get_ports scan_out*]
  set_output_delay {*}$port_reference -min 0.0 [get_ports scan_out*]
} else {
  set processing_reference [at_mean_arrival [expr {$mode eq "w" ? "pclk_w" : "pclk_n"}]]
  for {set chain 0} {$chain < 20} {incr chain} {
    if {$chain in $sample_chains} {
      set chain_reference $port_reference
    } else {
      set chain_reference $processing_reference
    }
    set_input_delay {*}$chain_reference -max 1.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$chain_reference -min 0.5 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_reference -max 1.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_reference -min 0.0 [get_ports "scan_out\[$chain\]"]
  }
}

# Bound the asynchronous inputs
# Bound mode_sel and both resets, which may change at any time and reach only synchronizers and asynchronous clears,
# to one pclk_w period, the shortest period of the functional clocks at the grade.
set_max_delay $pclk_w_period -ignore_clock_latency -from [get_ports {mode_sel prst_n srst_n}]
# Drop their hold checks, because they have no clock to hold against.
set_false_path -hold -from [get_ports {mode_sel prst_n srst_n}]

# Bound the clock mux handshake
# Bound the pclk_n request and the halt into their pclk_n synchronizers, because pclk_w and pclk_n have no fixed phase.
# The 5 ns bound stays below the shortest pclk_w period of both grades (6.667 ns).
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks pclk_w] -to [get_pins {*u_pclk_mux.request_seen*/D *u_pclk_mux.u_sync_halt.stage1*/D}]
# Drop its hold check, which has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks pclk_w] -to [get_pins {*u_pclk_mux.request_seen*/D *u_pclk_mux.u_sync_halt.stage1*/D}]
# Bound the closed pclk_n gate and the taken halt into their pclk_w synchronizers, because pclk_w and pclk_n have no fixed phase,
# again at 5 ns, below the shortest pclk_w period of both grades.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks pclk_n] -to [get_pins {*u_pclk_mux.idle_gate*/D *u_pclk_mux.idle_request*/D *u_pclk_mux.u_sync_idle.stage1*/D *u_pclk_mux.u_sync_halted.stage1*/D}]
# Drop its hold check, which has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks pclk_n] -to [get_pins {*u_pclk_mux.idle_gate*/D *u_pclk_mux.idle_request*/D *u_pclk_mux.u_sync_idle.stage1*/D *u_pclk_mux.u_sync_halted.stage1*/D}]

# Bound the root stop and the processing clear
# root_stop takes prst_n and the sample reset on pclk_w. Bound the released sample reset into its first stage, since sclk
# is asynchronous to pclk_w, to one pclk_w period, and drop its hold check, which has no meaning between unrelated clocks.
set root_stop_pins [get_pins *u_clocking.root_stop?0?*/D]
set_max_delay $pclk_w_period -ignore_clock_latency -from [get_clocks sclk] -to $root_stop_pins
set_false_path -hold -from [get_clocks sclk] -to $root_stop_pins
# process_clear passes the stop on pclk_w to the clears of the processing crossing reset synchronizer. It changes only
# while both gates of the clock mux are closed, one pclk_w edge after the mux reports the root stopped, and the mux
# opens a gate only at the edge after the clear is withdrawn, so no root edge meets it. Bound it to one pclk_w period,
# and drop its removal check against the root, which the own reset bench asserts at every change.
set process_clear_pins [get_pins *u_clocking.u_process_cross_reset.stage*/RESET_B]
set_max_delay $pclk_w_period -ignore_clock_latency -from [get_clocks pclk_w] -to $process_clear_pins
set_false_path -hold -from [get_clocks pclk_w] -to $process_clear_pins

# Bound the crossing resets
# Bound the processing clear into the clears of the sample crossing reset synchronizer. It passes their gates only
# while the sample reset is asserted, so under srst_n it clears the sample side while the sample domain is in reset, and
# it is withdrawn only after the sample reset has left. Bound it to one pclk_w period, and drop its removal check, which
# has no meaning between unrelated clocks.
set_max_delay $pclk_w_period -ignore_clock_latency -from [get_clocks pclk_w] -to [get_pins *u_sample_cross_reset.stage*/RESET_B]
set_false_path -hold -from [get_clocks pclk_w] -to [get_pins *u_sample_cross_reset.stage*/RESET_B]
# Bound the processing clear and cross_hold, which ask for the sample side's clear on pclk_w, into the first stages of
# the sample crossing and beam reset synchronizers on sclk, to one pclk_w period, and drop their hold check, which has
# no meaning between unrelated clocks.
set sample_clear_pins [get_pins {*u_sample_cross_reset.stage1*/D *u_beam_reset.stage1*/D}]
set_max_delay $pclk_w_period -ignore_clock_latency -from [get_clocks pclk_w] -to $sample_clear_pins
set_false_path -hold -from [get_clocks pclk_w] -to $sample_clear_pins
# Bound the sample crossing reset into its synchronizer on pclk_w, which tells cross_hold that the sample side is in
# reset, to one pclk_w period, and drop its hold check, which has no meaning between unrelated clocks.
set_max_delay $pclk_w_period -ignore_clock_latency -from [get_clocks sclk] -to [get_pins *u_clocking.u_sample_cross_sync.stage1*/D]
set_false_path -hold -from [get_clocks sclk] -to [get_pins *u_clocking.u_sample_cross_sync.stage1*/D]

# Bound the sample count
# Keep the Gray count bits within 5 ns of each other, below every source period of both grades (10 ns and more for sclk),
# so that the reader sees at most one step.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks sclk] -to [get_pins *u_block_framing.u_count_sync.stage1*/D]
# Drop its hold check, which has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks sclk] -to [get_pins *u_block_framing.u_count_sync.stage1*/D]

# Bound the configuration FIFO
# Keep the Gray write pointer bits within 5 ns of each other, below every sclk period of both grades, so that the reader
# sees at most one step.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks sclk] -to [get_pins *u_config_fifo.u_write_sync.stage1*/D]
# Drop its hold check, which has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks sclk] -to [get_pins *u_config_fifo.u_write_sync.stage1*/D]
# Keep the Gray read pointer bits within 5 ns of each other, below every pclk period of both grades (6.667 ns and more),
# so that the writer sees at most one step.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks {pclk_w pclk_n}] -to [get_pins *u_config_fifo.u_read_sync.stage1*/D]
# Drop its hold check, which has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks {pclk_w pclk_n}] -to [get_pins *u_config_fifo.u_read_sync.stage1*/D]
# Bound the FIFO words into the configuration registers and into config_ready, which reads the kind of the head word.
# A word is read at least two pclk cycles after its pointer step, so one pclk_w period of the grade is enough.
set config_word_pins [get_pins {*u_config.*/D config_ready*/D}]
set_max_delay $pclk_w_period -ignore_clock_latency -from [get_clocks sclk] -to $config_word_pins
# Drop their hold check, because a word is held for as long as its entry is unread. It is cleared only while the read
# side is stopped, because the sample crossing reset asserts only after a reset has stopped the processing root.
set_false_path -hold -from [get_clocks sclk] -to $config_word_pins
