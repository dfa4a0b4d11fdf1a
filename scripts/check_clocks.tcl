# Clock arrivals of the flat tile

source [file join [file dirname [file normalize [info script]]] flat_tile.tcl]

# Clock arrival at a pin, midway between its early and late edge
proc arrival_at {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

# Report the sinks of each clock in the one mode and corner of the session, flip-flops and SRAM
# clock pins apart. The clock mux's own registers are clocked ahead of the mux and are no sinks
# of the processing tree.
set mode [lindex $modes 0]
set processing [expr {$mode eq "n" ? "pclk_n" : "pclk_w"}]
set report [open $::env(CLOCK_REPORT) w]
foreach clock [list $processing sclk] {
  set groups [dict create flops {} macros {}]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match *u_pclk_mux.* $name]} {
      continue
    }
    if {$clock ni [lmap item [get_property $pin clocks] {get_name $item}]} {
      continue
    }
    set group [expr {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]] ? "macros" : "flops"}]
    dict lappend groups $group [list [arrival_at $pin] [get_property $pin arrival_max_rise] $name]
  }
  dict for {group sinks} $groups {
    if {![llength $sinks]} {
      puts $report "CLOCK $mode $clock $group sinks 0"
      continue
    }
    set sorted [lsort -real -index 0 $sinks]
    lassign [lindex $sorted 0] earliest - first
    lassign [lindex $sorted end] latest - last
    set insertion [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]]
    puts $report [format "CLOCK %s %s %s sinks %d earliest %.3f latest %.3f insertion %.3f" \
      $mode $clock $group [llength $sinks] $earliest $latest $insertion]
    puts $report "EARLIEST $mode $clock $group $first"
    puts $report "LATEST $mode $clock $group $last"
  }
}
close $report
puts [exec cat $::env(CLOCK_REPORT)]
