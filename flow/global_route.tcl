# Global route stage

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scenes.tcl
set ::clock_tree_built 1
load_scenes 7_clock_tree

# Protect the nets that cross the edge of a hardened block
# The antenna check here sees only what the block's abstract states, so a
# diode stands beside each of its inputs and beside each gate that it drives.
if {[info exists antenna_block_masters]} {
  source $flow_dir/block_antennas.tcl
}

# Cut the capacity of the crowded lower layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route the nets on the gcell grid
file mkdir $build_dir/reports
global_route -verbose -congestion_report_file $build_dir/reports/congestion.rpt
estimate_parasitics -global_routing
report_scenes

# Repair timing on the global routes
set hold_repair_args {}
run_hook hold_repair
global_route -start_incremental
repair_design_level
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes

# Repair antennas with diodes
repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
check_antennas
check_placement -verbose

save_stage 8_global_route
