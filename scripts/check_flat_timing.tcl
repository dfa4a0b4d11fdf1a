# Flat timing of the tile in every mode and corner

source [file join [file dirname [file normalize [info script]]] flat_tile.tcl]

# Worst and total slack of each scene, with its worst failing paths
set report [open $::env(TIMING_REPORT) w]
foreach mode $modes {
  foreach corner $corners {
    set scene ${mode}_$corner
    foreach {side delay} {setup max hold min} {
      set worst [lindex [find_timing_paths -scene $scene -path_delay $delay -sort_by_slack] 0]
      if {$worst eq ""} {
        puts $report "SLACK $scene $side none"
        continue
      }
      set failing [find_timing_paths -scene $scene -path_delay $delay -sort_by_slack \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      set total 0.0
      foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
      }
      puts $report [format "SLACK %s %s %.3f %.3f %d" $scene $side [get_property $worst slack] $total [llength $failing]]
      foreach path [lrange $failing 0 4] {
        puts $report [format "PATH %s %s %.3f %s %s" $scene $side [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
}
close $report
puts [exec cat $::env(TIMING_REPORT)]
