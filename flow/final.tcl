# Fill and final database

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scenes.tcl
set ::clock_tree_built 1
load_scenes 9_route

# Fill the gaps in the rows
# Decap cells are left out because they break Metal1 spacing (M1.b) beside routed pins.
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage final

# Write the constraints of each mode as timed on the tree
foreach mode $modes {
  set_mode $mode
  write_sdc $build_dir/final_$mode.sdc
}
set_mode [lindex $modes 0]

# Extract the final layout and report its timing
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef

# Time each corner with its own parasitics, as sign-off does, since the nominal
# extraction read 0.15 ns of setup slack too much on the tile's long paths
foreach corner $corners {
  exec python3 $flow_dir/corner_spef.py $build_dir/final.spef $corner $build_dir/final_$corner.spef
  read_spef -name parasitics_$corner $build_dir/final_$corner.spef
}
foreach mode $modes {
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty [corner_libs $corner] -spef parasitics_$corner
  }
}
set report [open $build_dir/reports/final_timing.txt w]
puts $report [format "%-12s %10s %10s %10s %10s" scene setup_wns setup_tns hold_wns hold_tns]
foreach mode $modes {
  foreach corner $corners {
    set scene ${mode}_$corner
    set setup [get_property [lindex [find_timing_paths -scene $scene -path_delay max -sort_by_slack] 0] slack]
    set hold [get_property [lindex [find_timing_paths -scene $scene -path_delay min -sort_by_slack] 0] slack]
    set setup_total 0.0
    foreach path [find_timing_paths -scene $scene -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set setup_total [expr {$setup_total + [get_property $path slack]}]
    }
    set hold_total 0.0
    foreach path [find_timing_paths -scene $scene -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set hold_total [expr {$hold_total + [get_property $path slack]}]
    }
    puts $report [format "%-12s %10.3f %10.3f %10.3f %10.3f" $scene $setup $setup_total $hold $hold_total]
  }
}
close $report
puts [exec cat $build_dir/reports/final_timing.txt]
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $build_dir/reports/final_paths.txt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $build_dir/reports/final_paths.txt
