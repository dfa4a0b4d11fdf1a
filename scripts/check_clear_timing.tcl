# Clear timing of the processing resets

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow kit.tcl]
set sdc_dir [file join $script_dir .. constraints]
set corner $::env(CORNER)
set modes {w n}
set libs [dict get [dict create slow $slow_libs fast $fast_libs] $corner]

# Read the views of the corner
define_corners $corner
foreach lib $libs {
  read_liberty -corner $corner $lib
}

# Read the cell abstracts where this session buffers an unplaced netlist itself
set buffer_fanout $::env(BUFFER_FANOUT)
if {$buffer_fanout > 0} {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
}

# Link the tile netlist with the channel netlist under each instance
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(CHANNEL_NETLIST)
link_design ttd_tile
set channels [lsort [lmap cell [get_cells -filter "ref_name == ttd_channel" *] {get_name $cell}]]
puts "linked ttd_tile with the channel netlist, [llength [get_cells -hierarchical *]] cells"

# Make a scene of each mode
foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_$corner -mode $mode -liberty [lmap lib $libs {file normalize $lib}]
}

# Read the parasitics of the tile and of every channel instance
if {$::env(TILE_SPEF) ne ""} {
  read_spef $::env(TILE_SPEF)
  foreach channel $channels {
    read_spef -path $channel $::env(CHANNEL_SPEF)
  }
  puts "parasitics from $::env(TILE_SPEF) and $::env(CHANNEL_SPEF)"
} else {
  puts "parasitics: none, every wire is taken as zero"
}

# Rewire pins for a bad input, as lines of instance pattern, pin and net
foreach {pattern pin net} $::env(RECONNECT) {
  set moved 0
  foreach cell [get_cells -hierarchical *] {
    if {[regexp -- $pattern [get_full_name $cell]]} {
      set target [get_pins -of_objects $cell -filter "name == $pin"]
      disconnect_pin [get_full_name [get_nets -of_objects $target]] $target
      connect_pin $net $target
      incr moved
    }
  }
  puts "rewired $moved pins $pattern/$pin to $net"
}

# Read the constraints of each mode
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
foreach mode $modes {
  read_sdc -mode $mode [file join $sdc_dir ttd_tile_$mode.sdc]
  set_mode $mode
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Buffer the high-fanout nets of an unplaced netlist, with zero wire
# A synthesized netlist drives each reset tree from one gate, which no layout keeps.
if {$buffer_fanout > 0} {
  set_mode w
  set_max_fanout $buffer_fanout [current_design]
  repair_design
  puts "buffered to a fanout of $buffer_fanout, [llength [get_cells -hierarchical *]] cells"
}

# Time through the asynchronous clears and presets
set ::sta_preset_clear_arcs_enabled 1

# Find the coefficient SRAMs, their write pins and the reset registers
set macros [lsort [lmap cell [get_cells -hierarchical *u_calibration.u_sram.u_macro] {get_full_name $cell}]]
set write_pins {}
foreach macro $macros {
  foreach pin [get_pins -of_objects [get_cells $macro]] {
    if {[regexp {^A_(MEN|WEN|ADDR\[\d+\]|DIN\[\d+\]|BM\[\d+\])$} [get_name $pin]]} {
      lappend write_pins $pin
    }
  }
}
# Find tile registers by name
proc registers {expression} {
  set found {}
  foreach cell [get_cells *] {
    if {[regexp -- $expression [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}
set clear_first [registers {^u_clocking\.process_clear\[0\]}]
set clear_second [registers {^u_clocking\.process_clear\[1\]}]
set synchronizers [registers {^u_clocking\.u_process_(cross_)?reset\.stage2}]
puts "[llength $macros] coefficient SRAMs with [llength $write_pins] write pins,\
  [llength $synchronizers] synchronizer last stages, [llength $clear_second] process_clear stages"

# Read the rising clock arrival at a pin, early and late
proc clock_arrival {scene clock pin} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text - early late]} {
    error "no rising $clock arrival at [get_full_name $pin] in $scene"
  }
  list $early $late
}

# Take the largest check value of a timing edge for one data edge, at the slews of the session
proc check_value {from to role data_edge} {
  with_output_to_variable text {report_edges -digits 4 -from $from -to $to}
  set inside 0
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\S} $line]} {
      set inside [regexp " $role\$" $line]
    } elseif {$inside && [regexp "^\\s+\\^ -> [string map {^ \\^} $data_edge] (\\S+)" $line - values]} {
      foreach value [split $values :] {
        if {[string is double -strict $value]} {
          lappend found $value
        }
      }
    }
  }
  if {![llength $found]} {
    error "no $role value from [get_full_name $from] to [get_full_name $to]"
  }
  tcl::mathfunc::max {*}$found
}

# Give the arrival of the single path of a query, or none
proc single_arrival {paths} {
  if {![llength $paths]} {
    return none
  }
  format %.4f [get_property [lindex $paths 0] arrival]
}

# Write a query's worst path to the path report under a title
set paths_file [open $::env(PATH_REPORT) w]
proc log_path {title args} {
  with_output_to_variable text {report_checks {*}$args -format full_clock_expanded}
  puts $::paths_file "=== $title\n$text"
}

set report [open $::env(TIMING_REPORT) w]
set every {-group_path_count 100000 -endpoint_path_count 1}
puts $report "SESSION $corner clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}] buffered $buffer_fanout"
foreach macro $macros {
  puts $report "MACRO $macro"
}
foreach mode $modes {
  set scene ${mode}_$corner
  set_mode $mode
  set clock pclk_$mode
  set gate [get_cells u_clocking.u_pclk_mux.u_gate_${mode}.u_icg]
  set gate_clock [get_pins -of_objects $gate -filter "name == CLK"]
  set gate_enable [get_pins -of_objects $gate -filter "name == GATE"]
  puts "mode $mode: $clock through [get_full_name $gate]"

  # Time prst_n as a plain input, without the bound and false path of the constraints
  unset_path_exceptions -from [get_ports prst_n]

  # Measure the clock from the gate to every coefficient SRAM
  set gate_late [lindex [clock_arrival $scene $clock $gate_clock] 1]
  foreach macro $macros {
    set late [lindex [clock_arrival $scene $clock [get_pins $macro/A_CLK]] 1]
    puts $report [format "SRAM %s %s clock_late %.4f" $mode $macro $late]
  }

  # Time the fall of prst_n to the gate's enable, which the constraints hold open
  unset_case_analysis $gate_enable
  set setup [check_value $gate_clock $gate_enable setup v]
  set hold [check_value $gate_clock $gate_enable hold v]
  set enable_paths [find_timing_paths -scene $scene -fall_from [get_ports prst_n] -to $gate_enable \
    -path_delay max -unconstrained]
  log_path "mode $mode: prst_n fall to the enable of [get_full_name $gate], latest" -scene $scene \
    -fall_from [get_ports prst_n] -to $gate_enable -path_delay max -unconstrained
  set_case_analysis 1 $gate_enable
  puts $report [format "GATE %s %s enable_late %s setup %.4f hold %.4f clock_late %.4f" $mode [get_full_name $gate] \
    [single_arrival $enable_paths] $setup $hold $gate_late]

  # Take prst_n through the two pclk_w stages
  set staged {}
  if {[llength $clear_first] == 1 && [llength $clear_second] == 1} {
    set first_data [get_pins -of_objects $clear_first -filter "name == D"]
    set first_clock [get_pins -of_objects $clear_first -filter "name == CLK"]
    set second_clock [get_pins -of_objects $clear_second -filter "name == CLK"]
    set data_paths [find_timing_paths -scene $scene -fall_from [get_ports prst_n] -to $first_data -path_delay min \
      -unconstrained]
    log_path "mode $mode: prst_n fall to [get_full_name $first_data], earliest" -scene $scene \
      -fall_from [get_ports prst_n] -to $first_data -path_delay min -unconstrained
    puts $report [format "CLEAR %s period %.4f data_early %s hold %.4f clock_first_late %.4f clock_second_early %.4f" \
      $mode [get_property [get_clocks pclk_w] period] [single_arrival $data_paths] \
      [check_value $first_clock $first_data hold v] [lindex [clock_arrival $scene pclk_w $first_clock] 1] \
      [lindex [clock_arrival $scene pclk_w $second_clock] 0]]
    foreach path [find_timing_paths -scene $scene -from $clear_second -to $write_pins -path_delay min \
        -unconstrained {*}$every] {
      dict set staged [get_full_name [get_property $path endpoint]] [get_property $path arrival]
    }
    log_path "mode $mode: [get_full_name $clear_second] to a coefficient SRAM write pin, earliest" -scene $scene \
      -from $clear_second -to $write_pins -path_delay min -unconstrained
  } else {
    puts $report "CLEAR $mode none"
  }

  # Take prst_n straight through the clears
  set direct {}
  foreach path [find_timing_paths -scene $scene -fall_from [get_ports prst_n] -to $write_pins -path_delay min \
      -unconstrained {*}$every] {
    dict set direct [get_full_name [get_property $path endpoint]] [get_property $path arrival]
  }
  if {[dict size $direct]} {
    log_path "mode $mode: prst_n fall to a coefficient SRAM write pin, earliest" -scene $scene \
      -fall_from [get_ports prst_n] -to $write_pins -path_delay min -unconstrained
  }

  # Give each write pin its earliest clear and the SRAM's hold
  foreach pin $write_pins {
    set name [get_full_name $pin]
    set macro_clock [get_pins [file dirname $name]/A_CLK]
    set shown {}
    foreach found [list $direct $staged] {
      lappend shown [expr {[dict exists $found $name] ? [format %.4f [dict get $found $name]] : "none"}]
    }
    if {$shown eq {none none}} {
      puts $report "PIN $mode $name unreached"
      continue
    }
    set hold [expr {max([check_value $macro_clock $pin hold ^], [check_value $macro_clock $pin hold v])}]
    puts $report [format "PIN %s %s direct %s staged %s hold %.4f" $mode $name {*}$shown $hold]
  }

  # Time the synchronous assertion from the root-clocked synchronizers
  foreach {side delay} {setup max hold min} {
    set found [find_timing_paths -scene $scene -from $synchronizers -to $write_pins -path_delay $delay \
      {*}$every -sort_by_slack]
    set failing [llength [lmap path $found {expr {[get_property $path slack] < 0 ? 1 : [continue]}}]]
    set worst [expr {[llength $found] ? [format %.4f [get_property [lindex $found 0] slack]] : "none"}]
    puts $report "SYNC $mode $side endpoints [llength $found] worst $worst failing $failing"
    foreach path [lrange $found 0 2] {
      puts $report [format "SYNC_PATH %s %s %.4f %s %s" $mode $side [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    log_path "mode $mode: synchronous assertion, $side" -scene $scene -from $synchronizers -to $write_pins \
      -path_delay $delay
  }
}
puts $report END
close $report
close $paths_file
puts "wrote $::env(TIMING_REPORT)"
