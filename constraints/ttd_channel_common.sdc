# Element channel constraints

# Take the periods of the mode at the grade
source [file join [file dirname [info script]] ttd_grade.sdc]
if {$mode eq "n"} {
  set pclk_period $pclk_n_period
  set sclk_period $sclk_n_period
} else {
  set pclk_period $pclk_w_period
  set sclk_period $sclk_w_period
}

# Create the clocks on ports
if {$mode eq "shift"} {
  # The tile's test muxes put tck on both roots while test_mode is high.
  create_clock -name tck -period 40.0 [get_ports {pclk sclk}]
  set pclk_clock tck
  set sclk_clock tck
} else {
  create_clock -name pclk -period $pclk_period [get_ports pclk]
  create_clock -name sclk -period $sclk_period [get_ports sclk]
  set pclk_clock pclk
  set sclk_clock sclk
}

# Set uncertainty
if {$mode eq "shift"} {
  set_clock_uncertainty -setup 1.0 [get_clocks tck]
} else {
  set_clock_uncertainty -setup 0.25 [get_clocks pclk]
  set_clock_uncertainty -setup 0.35 [get_clocks sclk]
}
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold the test pins
set shift [expr {$mode eq "shift" ? 1 : 0}]
# Hold test_mode at its mode value, so that the processing reset is inactive in shift and follows the reset stage in W and N.
set_case_analysis $shift [get_ports test_mode]
# Keep scan_en high through the whole shift and low in W and N. Capture is not a mode of its own.
set_case_analysis $shift [get_ports scan_en]

# Set drivers and loads
# Leave the drivers out when the timing views are written, because a view counts the clock port's driver into every arc.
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
set sclk_reference [at_mean_arrival $sclk_clock]
set pclk_reference [at_mean_arrival $pclk_clock]

# Time the west element stream
set element_inputs [get_ports {elem_i* elem_q* elem_valid}]
set_input_delay {*}$sclk_reference -max 5.5 $element_inputs
set_input_delay {*}$sclk_reference -min 0.2 $element_inputs

# Time the sample inputs from the tile
set sample_inputs [get_ports {blk_start srst_n}]
set_input_delay {*}$sclk_reference -max 2.0 $sample_inputs
set_input_delay {*}$sclk_reference -min -0.2 $sample_inputs

# Time the processing inputs from the tile
set processing_inputs [get_ports {frame_start frame_tag* cfg_* prst_n}]
set_input_delay {*}$pclk_reference -max 2.0 $processing_inputs
set_input_delay {*}$pclk_reference -min -0.2 $processing_inputs

# Time the east bins
set bin_outputs [get_ports {bin_valid bin_index* bin_i* bin_q*}]
set_output_delay {*}$pclk_reference -max 3.7 $bin_outputs
set_output_delay {*}$pclk_reference -min 0.0 $bin_outputs

# Time the scan chains
# Chain 0 holds the sclk registers and chains 1 to 3 the pclk registers.
if {$mode eq "shift"} {
  set_input_delay {*}$pclk_reference -max 10.0 [get_ports scan_in*]
  set_input_delay {*}$pclk_reference -min 0.5 [get_ports scan_in*]
  set_output_delay {*}$pclk_reference -max 10.0 [get_ports scan_out*]
  set_output_delay {*}$pclk_reference -min 0.0 [get_ports scan_out*]
} else {
  set sample_scan_in [get_ports {scan_in[0]}]
  set sample_scan_out [get_ports {scan_out[0]}]
  set_input_delay {*}$sclk_reference -max 2.5 $sample_scan_in
  set_input_delay {*}$sclk_reference -min 0.2 $sample_scan_in
  set_output_delay {*}$sclk_reference -max 2.5 $sample_scan_out
  set_output_delay {*}$sclk_reference -min 0.0 $sample_scan_out
  set processing_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
  set processing_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3]}]
  set_input_delay {*}$pclk_reference -max 2.5 $processing_scan_in
  set_input_delay {*}$pclk_reference -min 0.2 $processing_scan_in
  set_output_delay {*}$pclk_reference -max 2.5 $processing_scan_out
  set_output_delay {*}$pclk_reference -min 0.0 $processing_scan_out
}
