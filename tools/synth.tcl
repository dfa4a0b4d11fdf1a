# Synthesis of one level

source $::env(FLOW_DIR)/kit.tcl
set top $::env(TOP)
set out $::env(OUT_DIR)
file mkdir $out

# Read the slow corner, the SRAM's view last
foreach lib $slow_libs {
  read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
set_dont_use -quiet $dont_use_cells
set_thread_count $::env(THREADS)

# Read the sources, with the channel as a black box at the top
set sources [split [string trim $::env(RTL_FILES)]]
if {[info exists ::env(BLACKBOX)] && $::env(BLACKBOX) ne ""} {
  read_rtl -top $top -blackbox $::env(BLACKBOX) {*}$sources
} else {
  read_rtl -top $top {*}$sources
}

# Keep every register as written, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells -keep_macros

# Tie cells for the scan outputs and constant pins
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Constraints of the main functional mode
read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -effort medium -stages $out/stages

# Results
write_netlist $out/synth.v
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_design_area > $out/synth_area.txt
report_checks -path_count 10 > $out/synth_paths.txt
