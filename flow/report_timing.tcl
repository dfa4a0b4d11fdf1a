# Timing report at placement, slow corner

source [file join [file dirname [info script]] common.tcl]
load_stage 6_place
estimate_parasitics -placement
set mode $::env(MODE)
set report $build_dir/reports/timing_$mode.txt
file mkdir [file dirname $report]

# Worst and total negative setup slack of each capture clock
set worst {}
set total {}
foreach clock [all_clocks] {
  dict set total [get_name $clock] 0.0
}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
  set clock [get_name [get_property $path endpoint_clock]]
  set slack [get_property $path slack]
  if {![dict exists $worst $clock]} {
    dict set worst $clock $slack
  }
  if {$slack < 0} {
    dict set total $clock [expr {[dict get $total $clock] + $slack}]
  }
}
set out [open $report w]
puts $out "mode $mode, slow corner, parasitics estimated from placement, ideal clocks"
puts $out [format "%-10s %10s %10s" clock wns_ns tns_ns]
foreach clock [lsort [dict keys $total]] {
  if {[dict exists $worst $clock]} {
    puts $out [format "%-10s %10.3f %10.3f" $clock [dict get $worst $clock] [dict get $total $clock]]
  } else {
    puts $out [format "%-10s %10s %10s" $clock - -]
  }
}
close $out
puts [exec cat $report]

# Worst paths
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $report
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
