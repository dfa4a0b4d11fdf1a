# Power of the flat tile on a dumped workload

source [file join [file dirname [file normalize [info script]]] flat_tile.tcl]
set mode [lindex $modes 0]
set scene ${mode}_[lindex $corners 0]
set prefix $::env(POWER_PREFIX)

# Read the activity and give each dumped net's activity to all its pins
set window {}
if {$::env(ACTIVITY_BEGIN) ne ""} {
  set window [list -begin_time $::env(ACTIVITY_BEGIN) -end_time $::env(ACTIVITY_END)]
}
read_vcd -nets -scope $::env(ACTIVITY_SCOPE) -mode $mode {*}$window $::env(ACTIVITY)
report_activity_annotation

# Count the nets by where the activity of their pins comes from
# A net counts as annotated only when every cell pin on it takes the dump's activity, or the
# constraints' clock where the timer prefers that. A net that meets only a channel port, such as an
# unused channel output, has no cell pin at the tile and carries no power there.
set counts [dict create dump 0 clock 0 none 0]
set missing {}
foreach net [get_nets -hierarchical *] {
  set origins {}
  foreach pin [get_pins -quiet -of_objects $net -filter "is_hierarchical == false"] {
    lappend origins [lindex [get_property $pin activity] 2]
  }
  if {![llength $origins]} {
    continue
  }
  if {[llength [lsearch -all -inline -not -regexp $origins {^(vcd|clock)$}]]} {
    dict incr counts none
    lappend missing [get_full_name $net]
  } elseif {"clock" in $origins} {
    dict incr counts clock
  } else {
    dict incr counts dump
  }
}

# Write the counts, some unannotated nets and the SRAM instances
set summary [open ${prefix}_summary.txt w]
puts $summary "NETS [dict get $counts dump] [dict get $counts clock] [dict get $counts none]"
foreach net [lrange $missing 0 19] {
  puts $summary "UNANNOTATED $net"
}
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_*" *] {
  puts $summary "SRAM [get_full_name $macro]"
}
close $summary
puts "nets from the dump [dict get $counts dump], from the clock constraints [dict get $counts clock],\
  without activity [dict get $counts none]"

# Report the groups and every cell
report_power -scene $scene -digits 6
report_power -scene $scene -digits 6 -format json > ${prefix}_groups.json
report_power -scene $scene -digits 6 -format json \
  -instances [get_cells -hierarchical -filter "is_hierarchical == false" *] > ${prefix}_instances.json
puts "wrote ${prefix}_groups.json and ${prefix}_instances.json"
