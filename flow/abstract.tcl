# Placed abstract and slow timing view of a partition

source [file join [file dirname [info script]] common.tcl]

# Leave the port drivers out of the view
set ::env(TTD_VIEW_SDC) 1
load_stage 6_place
estimate_parasitics -placement

set out $build_dir/abstract
file mkdir $out
write_abstract_lef -bloat_occupied_layers $out/$level.lef
write_timing_model -library_name ${level}_slow $out/${level}_slow.lib
puts "wrote the abstract and slow view of $level"
