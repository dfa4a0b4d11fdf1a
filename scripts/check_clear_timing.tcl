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

# Give the net of a bad input, with a tie cell of its own for 1'b0 or 1'b1
proc bad_input_net {net} {
  if {![regexp {^1'b([01])$} $net - value]} {
    return $net
  }
  set name bad_input_tie_$value
  if {![llength [get_nets -quiet $name]]} {
    make_instance $name [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    make_net $name
    connect_pin $name $name/[expr {$value ? "L_HI" : "L_LO"}]
  }
  return $name
}

# Rewire pins for a bad input, as lines of instance pattern, pin and net apart by tabs
set rewired {}
foreach line [split $::env(RECONNECT) \n] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line \t] pattern pin net
  set moved 0
  foreach cell [get_cells -hierarchical *] {
    if {[regexp -- $pattern [get_full_name $cell]]} {
      set target [get_pins -quiet -of_objects $cell -filter "name == $pin"]
      if {![llength $target]} {
        continue
      }
      disconnect_pin [get_full_name [get_nets -of_objects $target]] $target
      connect_pin [bad_input_net $net] $target
      incr moved
    }
  }
  puts "rewired $moved pins $pattern/$pin to $net"
  lappend rewired "REWIRED $pattern $pin $net $moved"
}

# Find tile registers by name, leaving out the tie cells that synthesis names after them
proc registers {expression} {
  set found {}
  foreach cell [get_cells *] {
    if {[regexp -- $expression [get_full_name $cell]]
        && [get_property [get_property $cell liberty_cell] is_sequential]} {
      lappend found $cell
    }
  }
  return $found
}

# Follow buffers and delay cells back from an input pin to the cell that drives its value
proc value_source {pin} {
  set net [get_nets -of_objects $pin]
  for {set step 0} {$step < 32} {incr step} {
    set port [get_ports -quiet -of_objects $net]
    if {[llength $port] == 1} {
      return [list [get_full_name $port] port none]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return [list none [get_full_name $net] none]
    }
    set cell [get_cells -of_objects $driver]
    set function [get_property [get_property $driver liberty_port] function]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] == 1 && $function eq [get_name [get_property $inputs liberty_port]]} {
      set net [get_nets -of_objects $inputs]
      continue
    }
    return [list [get_full_name $cell] [get_property $cell ref_name] [string map {" " ""} $function]]
  }
  return [list none [get_full_name $net] none]
}

# Find the cell that drives the first stage of the processing crossing reset synchronizer
set tie_lines {}
foreach cell [registers {^u_clocking\.u_process_cross_reset\.stage1}] {
  set data [get_pins -of_objects $cell -filter "name == D"]
  lassign [value_source $data] driver reference function
  lappend tie_lines "TIE [get_full_name $data] driver $driver cell $reference function $function"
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

# Find the coefficient SRAMs and their write pins
set macros [lsort [lmap cell [get_cells -hierarchical *u_calibration.u_sram.u_macro] {get_full_name $cell}]]
set write_pins {}
foreach macro $macros {
  foreach pin [get_pins -of_objects [get_cells $macro]] {
    if {[regexp {^A_(MEN|WEN|ADDR\[\d+\]|DIN\[\d+\]|BM\[\d+\])$} [get_name $pin]]} {
      lappend write_pins $pin
    }
  }
}

# Find the registers of the stop, by key
set stage_names {
  root_stop0 {root_stop\[0\]} root_stop1 {root_stop\[1\]} process_clear {process_clear}
  stopped {u_pclk_mux\.stopped} hold_w {u_pclk_mux\.hold_w} halt {u_pclk_mux\.halt}
  halt_first {u_pclk_mux\.u_sync_halt\.stage1} halt_n {u_pclk_mux\.u_sync_halt\.q}
  closed_n {u_pclk_mux\.closed_n} idle_first {u_pclk_mux\.u_sync_idle\.stage1} idle_n {u_pclk_mux\.u_sync_idle\.q}
}
set stages {}
set missing {}
foreach {key name} $stage_names {
  set found [registers "^u_clocking\\.$name\(\\\$|\$\)"]
  if {[llength $found] == 1} {
    dict set stages $key $found
  } else {
    lappend missing "$key:[llength $found]"
  }
}
puts "[llength $macros] coefficient SRAMs with [llength $write_pins] write pins,\
  [dict size $stages] stop registers found, missing: [expr {[llength $missing] ? $missing : "none"}],\
  [llength $tie_lines] processing crossing first stages"

# Give a pin of a stage by name
proc stage_pin {key pin} {
  get_pins -of_objects [dict get $::stages $key] -filter "name == $pin"
}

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

# Write a query's worst path to the path report under a title
set paths_file [open $::env(PATH_REPORT) w]
proc log_path {title args} {
  with_output_to_variable text {report_checks {*}$args -format full_clock_expanded}
  puts $::paths_file "=== $title\n$text"
}

# Give the arrival at the end of a path from its own launch edge
# A path between pclk_w and pclk_n starts at the launch edge that the timer aligns with the capture edge,
# which the arrival of the path includes and the arrival of its last point does not.
proc path_arrival {path} {
  get_property [lindex [get_property $path points] end] arrival
}

# Give the arrival of a query's single path, or none, and log the path
proc arrival {title args} {
  set paths [find_timing_paths {*}$args]
  if {![llength $paths]} {
    return none
  }
  log_path $title {*}$args
  format %.4f [path_arrival [lindex $paths 0]]
}

# Give the earliest arrival of a query at each write pin, and log the earliest path
proc pin_arrivals {title args} {
  set found {}
  foreach path [find_timing_paths {*}$args -path_delay min -unconstrained -group_path_count 100000 \
      -endpoint_path_count 1] {
    dict set found [get_full_name [get_property $path endpoint]] [path_arrival $path]
  }
  if {[dict size $found]} {
    log_path $title {*}$args -path_delay min -unconstrained
  }
  return $found
}

set report [open $::env(TIMING_REPORT) w]
puts $report "SESSION $corner clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}] buffered $buffer_fanout"
foreach line [concat $rewired $tie_lines] {
  puts $report $line
}
foreach macro $macros {
  puts $report "MACRO $macro"
}

# Give a stop register's link to the D pin of another, or a reset's fall at its port
proc link {mode from to} {
  if {![dict exists $::stages $to]} {
    return "LINK $mode $from $to none"
  }
  set scene ${mode}_$::corner
  if {$from in {prst_n srst_n}} {
    set source [list -fall_from [get_ports $from]]
  } elseif {[dict exists $::stages $from]} {
    set source [list -from [dict get $::stages $from]]
  } else {
    return "LINK $mode $from $to none"
  }
  set found [arrival "mode $mode: $from to $to, latest" -scene $scene {*}$source -to [stage_pin $to D] \
    -path_delay max -unconstrained]
  return "LINK $mode $from $to $found"
}

# Give the earliest change of a D pin, whatever the exceptions of the constraints say
proc earliest_data {pin} {
  set found {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_min_$edge]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend found $value
    }
  }
  expr {[llength $found] ? [format %.4f [tcl::mathfunc::min {*}$found]] : "none"}
}

# Registers that each mode's stop passes, as pairs of source and register
set chains {
  w {prst_n root_stop0 srst_n root_stop0 root_stop0 root_stop1 root_stop1 hold_w hold_w stopped
     stopped process_clear}
  n {prst_n root_stop0 srst_n root_stop0 root_stop0 root_stop1 root_stop1 halt halt halt_first
     halt_first halt_n halt_n closed_n closed_n idle_first idle_first idle_n idle_n stopped stopped process_clear}
}
set gate_registers {w hold_w n closed_n}

foreach mode $modes {
  set scene ${mode}_$corner
  set_mode $mode
  set clock pclk_$mode
  set gate [get_cells u_clocking.u_pclk_mux.u_gate_${mode}.u_icg]
  set gate_clock [get_pins -of_objects $gate -filter "name == CLK"]
  set gate_enable [get_pins -of_objects $gate -filter "name == GATE"]
  puts "mode $mode: $clock through [get_full_name $gate]"
  puts $report [format "PERIOD %s %.4f %.4f" $mode [get_property [get_clocks pclk_w] period] \
    [get_property [get_clocks $clock] period]]

  # Time both resets as plain inputs, without the bound and false path of the constraints
  unset_path_exceptions -from [get_ports {prst_n srst_n}]

  # Measure the clock from the gate to every coefficient SRAM
  lassign [clock_arrival $scene $clock $gate_clock] gate_early gate_late
  foreach macro $macros {
    set late [lindex [clock_arrival $scene $clock [get_pins $macro/A_CLK]] 1]
    puts $report [format "SRAM %s %s clock_late %.4f" $mode $macro $late]
  }

  # Time the gate's register to the gate's enable, which the constraints hold open
  # The gate closes at the edge of its own clock at which this register takes the stop.
  set register_key [dict get $gate_registers $mode]
  unset_case_analysis $gate_enable
  set setup [check_value $gate_clock $gate_enable setup v]
  set hold [check_value $gate_clock $gate_enable hold v]
  set stop none
  if {[dict exists $stages $register_key]} {
    set stop [arrival "mode $mode: $register_key to the enable of [get_full_name $gate], latest" -scene $scene \
      -from [dict get $stages $register_key] -to $gate_enable -path_delay max -unconstrained]
  }
  set_case_analysis 1 $gate_enable
  puts $report [format "GATE %s %s %s setup %.4f hold %.4f clock_early %.4f clock_late %.4f stop %s" $mode \
    [get_full_name $gate] $register_key $setup $hold $gate_early $gate_late $stop]

  # Follow the stop from each reset through the registers of the mode
  foreach {from to} [dict get $chains $mode] {
    puts $report [link $mode $from $to]
  }

  # Take the closed pclk_n gate into its pclk_w synchronizer, at the first edge that follows less the hold
  if {$mode eq "n" && [dict exists $stages idle_first]} {
    set first_clock [stage_pin idle_first CLK]
    set first_data [stage_pin idle_first D]
    set first_hold [check_value $first_clock $first_data hold ^]
    set first_late [lindex [clock_arrival $scene pclk_w $first_clock] 1]
    puts $report [format "SEEN %s data_early %s hold %.4f clock_late %.4f" $mode [earliest_data $first_data] \
      $first_hold $first_late]
  }

  # Take the rise of process_clear through the clears to the write pins
  set staged {}
  if {[dict exists $stages process_clear]} {
    set staged [pin_arrivals "mode $mode: process_clear rise to a coefficient SRAM write pin, earliest" \
      -scene $scene -from [dict get $stages process_clear] -rise_through [stage_pin process_clear Q] \
      -to $write_pins]
  }

  # Take each reset straight through the clears, which no clear of the processing domain may do
  set direct {}
  foreach port {prst_n srst_n} {
    dict set direct $port [pin_arrivals "mode $mode: $port fall to a coefficient SRAM write pin, earliest" \
      -scene $scene -fall_from [get_ports $port] -to $write_pins]
  }

  # Give each write pin its earliest clears and the SRAM's hold
  foreach pin $write_pins {
    set name [get_full_name $pin]
    set macro_clock [get_pins [file dirname $name]/A_CLK]
    set shown {}
    foreach found [list $staged [dict get $direct prst_n] [dict get $direct srst_n]] {
      lappend shown [expr {[dict exists $found $name] ? [format %.4f [dict get $found $name]] : "none"}]
    }
    if {$shown eq {none none none}} {
      puts $report "PIN $mode $name unreached"
      continue
    }
    set hold [expr {max([check_value $macro_clock $pin hold ^], [check_value $macro_clock $pin hold v])}]
    puts $report [format "PIN %s %s staged %s prst_n %s srst_n %s hold %.4f" $mode $name {*}$shown $hold]
  }
}
puts $report END
close $report
close $paths_file
puts "wrote $::env(TIMING_REPORT)"
