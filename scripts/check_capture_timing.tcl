# Scan capture timing of the flat tile

source [file join [file dirname [file normalize [info script]]] flat_tile.tcl]
set corner [lindex $corners 0]
set scene capture_$corner
set report [open $::env(TIMING_REPORT) w]

# Clock names of a register clock pin in the current mode
proc pin_clocks {pin} {
  lsort [lmap clock [get_property $pin clocks] {get_name $clock}]
}

# Early and late rising clock arrival at a pin in one scene
# Pin properties take the extremes over every mode of the session, so the arrival is read from the scene's report.
proc clock_arrival {scene pin} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text - early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $scene"
  }
  list $early $late
}

# Sort the register clock pins by root
# A pin on sclk in both functional modes belongs to the sample root, and one on pclk_w in W and pclk_n
# in N to the processing root. The clock mux registers keep the same clock in both modes and are left out.
set functional {}
foreach mode {w n} {
  set_mode $mode
  foreach pin [all_registers -clock_pins] {
    dict lappend functional [get_full_name $pin] [pin_clocks $pin]
  }
}
set_mode capture

# Leave out the spare registers, whose clock is tied low, and list them
proc clock_tied {pin} {
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
    if {[string match *tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}
set tied {}
foreach pin [all_registers -clock_pins] {
  if {[clock_tied $pin]} {
    dict set tied [get_full_name $pin] 1
    puts $report "TIED [get_full_name $pin]"
  }
}

set roots {}
set root_pins [dict create sample {} processing {} other {}]
set on_tck [dict create sample 0 processing 0 other 0]
set instance_clocks {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[dict exists $tied $name]} {
    continue
  }
  switch -- [dict get $functional $name] {
    {sclk sclk} {set root sample}
    {pclk_w pclk_n} {set root processing}
    default {set root other}
  }
  dict set roots $name $root
  dict lappend root_pins $root $pin
  dict lappend instance_clocks [string range $name 0 [expr {[string last / $name] - 1}]] $pin
  set clocks [pin_clocks $pin]
  set shown [expr {[llength $clocks] ? [join $clocks ,] : "none"}]
  if {$clocks eq "tck"} {
    dict incr on_tck $root
  }
  if {$root eq "other"} {
    puts $report "OUTSIDE_ROOTS $name $shown"
  } elseif {$clocks ne "tck"} {
    puts $report "OFF_TCK $root $name $shown"
  }
}
foreach root {sample processing} {
  set earliest 0
  set latest 0
  set pins [dict get $root_pins $root]
  if {[dict get $on_tck $root]} {
    set arrivals [lmap pin $pins {expr {[pin_clocks $pin] eq "tck" ? [clock_arrival $scene $pin] : [continue]}}]
    set earliest [tcl::mathfunc::min {*}[lmap arrival $arrivals {lindex $arrival 0}]]
    set latest [tcl::mathfunc::max {*}[lmap arrival $arrivals {lindex $arrival 1}]]
  }
  puts $report [format "ROOT %s pins %d tck %d earliest %.3f latest %.3f" $root [llength $pins] \
    [dict get $on_tck $root] $earliest $latest]
}

# Run the timer's own checks of clocks and endpoints
# The timer lists an endpoint whose hold check a false path removes and whose start has no clock
# (mode_sel into the clock mux) as unconstrained, so every listed endpoint is asked for its bound.
set setup_file [file join [file dirname $::env(TIMING_REPORT)] check_setup_$corner.txt]
check_setup -verbose -unconstrained_endpoints -no_clock > $setup_file
set kind ""
foreach line [split [read [set text [open $setup_file]]] \n] {
  if {[regexp {unconstrained endpoint} $line]} {
    set kind endpoint
  } elseif {[regexp {unclocked} $line]} {
    set kind unclocked
  } elseif {[regexp {^\s+(\S+)$} $line - name]} {
    if {$kind eq "endpoint"} {
      set object [get_pins -quiet $name]
      if {$object eq ""} {
        set object [get_ports $name]
      }
      set bound [find_timing_paths -scene $scene -path_delay max -to $object]
      puts $report "UNCONSTRAINED $name [expr {[llength $bound] ? "bounded" : "unbounded"}]"
    } elseif {$kind eq "unclocked"} {
      if {![dict exists $tied $name]} {
        puts $report "UNCLOCKED $name"
      }
    } else {
      puts $report "CHECK_SETUP $line"
    }
  } elseif {[string trim $line] ne ""} {
    set kind other
    puts $report "CHECK_SETUP $line"
  }
}
close $text

# Clock pin that launches a path, for a flip-flop or an SRAM port
proc launch_pin {start} {
  upvar #0 instance_clocks instance_clocks
  set name [get_full_name $start]
  set cell [string range $name 0 [expr {[string last / $name] - 1}]]
  if {![dict exists $instance_clocks $cell]} {
    return ""
  }
  set pins [dict get $instance_clocks $cell]
  if {[llength $pins] > 1} {
    set port [string index [file tail $name] 0]
    set pins [lmap pin $pins {expr {[string match ${port}_* [file tail [get_full_name $pin]]] ? $pin : [continue]}}]
  }
  return [lindex $pins 0]
}

# Write the endpoint count and worst slack of one group, with its failing paths or all of them
proc write_group {report side group paths {listed 0}} {
  upvar #0 crossing crossing
  set worst ""
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    incr failing [expr {$slack < 0}]
  }
  puts $report [format "GROUP %s %s endpoints %d worst %s failing %d" $side $group [llength $paths] \
    [expr {$worst eq "" ? "none" : [format %.3f $worst]}] $failing]

  # Data delay from the launching clock pin, and the capturing clock less the launching one
  upvar #0 scene scene
  set launch_edge [expr {$side eq "setup" ? 1 : 0}]
  set capture_edge [expr {$side eq "setup" ? 0 : 1}]
  foreach path $paths {
    set slack [get_property $path slack]
    if {!$listed && $slack >= 0} {
      continue
    }
    set start [get_property $path startpoint]
    set end [get_full_name [get_property $path endpoint]]
    set launch [launch_pin $start]
    set capture [get_property $path endpoint_clock_pin]
    set data "-"
    set skew "-"
    if {$launch ne "" && $capture ne ""} {
      set launched [lindex [clock_arrival $scene $launch] $launch_edge]
      set data [format %.3f [expr {[get_property $path arrival] - $launched}]]
      set skew [format %.3f [expr {[lindex [clock_arrival $scene $capture] $capture_edge] - $launched}]]
    }
    puts $report [format "PATH %s %s %.3f %s %s data %s skew %s" $side $group $slack \
      [get_full_name $start] $end $data $skew]
    if {$side eq "hold" && $group in {sample_to_processing processing_to_sample}} {
      dict lappend crossing $group $end
    }
  }
}

# Time every group on each side
# A query from the pins of one root keeps the worst path to each endpoint, and the endpoint's clock pin
# tells its root. Ports and the clock mux registers have queries of their own.
set every {-group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack}
set crossing {}
foreach {side delay} {setup max hold min} {
  foreach from {sample processing} {
    if {![llength [dict get $root_pins $from]]} {
      continue
    }
    set grouped [dict create sample {} processing {} other {}]
    foreach path [find_timing_paths -scene $scene -path_delay $delay -from [dict get $root_pins $from] {*}$every] {
      # Leave the output ports to their own query, since their clock pin is the reference register's
      set capture [get_property $path endpoint_clock_pin]
      if {$capture eq "" || [string first / [get_full_name [get_property $path endpoint]]] < 0} {
        continue
      }
      set name [get_full_name $capture]
      dict lappend grouped [expr {[dict exists $roots $name] ? [dict get $roots $name] : "other"}] $path
    }
    dict for {to paths} $grouped {
      write_group $report $side [expr {$from eq $to ? $from : "${from}_to_$to"}] $paths [expr {$from ne $to}]
    }
  }
  write_group $report $side inputs [find_timing_paths -scene $scene -path_delay $delay \
    -from [all_inputs -no_clocks] {*}$every]
  write_group $report $side outputs [find_timing_paths -scene $scene -path_delay $delay \
    -to [all_outputs] {*}$every]

  # Keep the worse path of an endpoint that both clock mux queries reach
  set mux_paths {}
  if {[llength [dict get $root_pins other]]} {
    set mux_cells [lsort -unique [lmap pin [dict get $root_pins other] {get_cells -of_objects $pin}]]
    foreach path [concat [find_timing_paths -scene $scene -path_delay $delay -from $mux_cells {*}$every] \
        [find_timing_paths -scene $scene -path_delay $delay -to $mux_cells {*}$every]] {
      set end [get_full_name [get_property $path endpoint]]
      if {![dict exists $mux_paths $end] || [get_property $path slack] < [get_property [dict get $mux_paths $end] slack]} {
        dict set mux_paths $end $path
      }
    }
  }
  write_group $report $side clock_mux [dict values $mux_paths]
}

# Give the functional bound of each endpoint between the roots
# Modes W and N bound these paths with set_max_delay from the source root's clock, and that slack at
# this corner is what a hold fix may spend.
dict for {group ends} $crossing {
  foreach {mode processing} {w pclk_w n pclk_n} {
    set_mode $mode
    set source [expr {$group eq "sample_to_processing" ? "sclk" : $processing}]
    foreach path [find_timing_paths -scene ${mode}_$corner -path_delay max -from [get_clocks $source] \
        -to [get_pins $ends] {*}$every] {
      puts $report [format "BOUND %s %s %s %.3f" $mode $group [get_full_name [get_property $path endpoint]] \
        [get_property $path slack]]
    }
  }
}
puts $report END
close $report
puts "wrote $::env(TIMING_REPORT)"
