# Timing view of a routed level at one mode and corner

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scenes.tcl
set mode [lindex $modes 0]
set corner [lindex $corners 0]

# Leave the port drivers out, because a view counts the clock port's driver into every arc
set ::env(TTD_VIEW_SDC) 1
set ::clock_tree_built 1
load_scenes final

# Read the parasitics of the view's own corner
read_spef $build_dir/spef/${level}_$corner.spef

# Write the view
set out $build_dir/views
file mkdir $out
write_timing_model -scene ${mode}_$corner -library_name ${level}_${mode}_$corner $out/${level}_${mode}_$corner.lib
puts "wrote the $mode view of $level at the $corner corner"
