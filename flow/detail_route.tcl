# Detailed route stage

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scenes.tcl
set ::clock_tree_built 1
load_scenes 8_global_route

# Route on the global guides
file mkdir $build_dir/reports
detailed_route -output_drc $build_dir/reports/route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# Repair timing on the extracted wires
run_hook detail_route
check_antennas

# Write the database ahead of the extraction, which drops the router's patches
save_stage 9_route
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/9_route.spef
read_spef $build_dir/9_route.spef
report_scenes
