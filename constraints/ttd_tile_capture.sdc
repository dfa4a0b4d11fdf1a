# Tile, scan capture

# Create the clocks on ports
# The functional clocks stay defined because the clock mux registers are clocked ahead of the test muxes.
source [file join [file dirname [info script]] ttd_grade.sdc]
create_clock -name pclk_w -period $pclk_w_period [get_ports pclk_w]
create_clock -name pclk_n -period $pclk_n_period [get_ports pclk_n]
create_clock -name sclk -period $sclk_w_period [get_ports sclk]
create_clock -name tck -period 40.0 [get_ports tck]

# Set uncertainty
set_clock_uncertainty -setup 0.25 [get_clocks {pclk_w pclk_n}]
set_clock_uncertainty -setup 0.35 [get_clocks sclk]
set_clock_uncertainty -setup 1.0 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold the test pins
# Hold test_mode high, so that both test muxes put tck on the processing and the sample root.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en low, so that every scan flip-flop takes its functional input at the capture edge.
set_case_analysis 0 [get_ports scan_en]

# Set drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# Derate for variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Find the reference registers
source /opt/signoff/sdc.tcl
set port_reference [at_mean_arrival tck]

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
# The tester drives and strobes the chain ends on tck around the capture edge as it does in shift, so they keep the shift budgets.
set_input_delay {*}$port_reference -max 8.0 [get_ports scan_in*]
set_input_delay {*}$port_reference -min 0.5 [get_ports scan_in*]
set_output_delay {*}$port_reference -max 8.0 [get_ports scan_out*]
set_output_delay {*}$port_reference -min 0.0 [get_ports scan_out*]

# Bound the asynchronous inputs
# Bound mode_sel and both resets, which may change at any time and reach only synchronizers and asynchronous clears,
# to one pclk_w period of the grade.
set_max_delay $pclk_w_period -ignore_clock_latency -from [get_ports {mode_sel prst_n srst_n}]
# Drop their hold checks, because they have no clock to hold against.
set_false_path -hold -from [get_ports {mode_sel prst_n srst_n}]

# Bound the clock mux handshake
# Bound the pclk_n request and the halt into their pclk_n synchronizers, because pclk_w and pclk_n have no fixed phase.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks pclk_w] -to [get_pins {*u_pclk_mux.request_seen*/D *u_pclk_mux.u_sync_halt.stage1*/D}]
# Drop its hold check, which has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks pclk_w] -to [get_pins {*u_pclk_mux.request_seen*/D *u_pclk_mux.u_sync_halt.stage1*/D}]
# Bound the closed pclk_n gate and the taken halt into their pclk_w synchronizers, because pclk_w and pclk_n have no fixed phase.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks pclk_n] -to [get_pins {*u_pclk_mux.idle_gate*/D *u_pclk_mux.idle_request*/D *u_pclk_mux.u_sync_idle.stage1*/D *u_pclk_mux.u_sync_halted.stage1*/D}]
# Drop its hold check, which has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks pclk_n] -to [get_pins {*u_pclk_mux.idle_gate*/D *u_pclk_mux.idle_request*/D *u_pclk_mux.u_sync_idle.stage1*/D *u_pclk_mux.u_sync_halted.stage1*/D}]

# Drop the paths between the clock mux's registers and the roots
# The registers on pclk_w and pclk_n sit ahead of the test muxes, and those clocks are still in scan test, so
# cross_hold, root_stop and the synchronizers of the clocking block neither launch nor capture a change at a
# tck edge.
set_false_path -from [get_clocks {pclk_w pclk_n}] -to [get_clocks tck]
set_false_path -from [get_clocks tck] -to [get_clocks {pclk_w pclk_n}]

# Leave the crossings between the roots timed
# Both roots run on tck here, so the sample count, the configuration FIFO pointers and its words are paths
# of one clock and get no exception. Their hold rests on the skew between the two roots.
