# Clock arrivals of a routed level at one corner

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scenes.tcl
set ::clock_tree_built 1
load_scenes final
read_spef $build_dir/final.spef

# Measure the arrivals
set report $build_dir/reports/clocks_[lindex $corners 0].txt
report_clock_arrivals $report
puts [exec cat $report]
