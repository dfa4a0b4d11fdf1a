# Floorplan stage

source [file join [file dirname [info script]] common.tcl]

# Read the netlist
read_views
read_verilog $build_dir/synth.v
link_design $level
read_timing

# Outline from the measured cells
source $build_dir/floorplan_size.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Macros, capture registers and pins of this level
source $flow_dir/floorplan_$level.tcl

save_stage 1_floorplan
