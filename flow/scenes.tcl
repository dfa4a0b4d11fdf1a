# Modes, corners and tool hooks of the stages after placement

set typical_libs [list $kit_cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $kit_sram/lib/${sram_name}_typ_1p20V_25C.lib]
set extraction_rules $kit_root/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set sdc_dir [file dirname $sdc_file]
set modes $::env(MODES)
set corners $::env(CORNERS)

# Return the kit's views and those of hardened blocks at one corner (slow, typ or fast)
proc corner_libs {corner} {
  global slow_libs typical_libs fast_libs build_dir
  switch $corner {
    slow {set libs $slow_libs}
    typ {set libs $typical_libs}
    fast {set libs $fast_libs}
    default {error "no corner $corner"}
  }
  return [concat $libs [glob -nocomplain $build_dir/abstracts/*_$corner.lib]]
}

# Read the constraints of every mode, with propagated clocks once the tree stands
proc read_modes {} {
  global level sdc_dir modes
  foreach mode $modes {
    read_sdc -mode $mode $sdc_dir/${level}_$mode.sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode [lindex $modes 0]
}

# Make a scene of each mode and corner
proc read_scenes {} {
  global modes corners pnr_dont_use_cells
  read_modes
  foreach mode $modes {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libs $corner]
    }
  }
  set_mode [lindex $modes 0]
  # Estimate every scene with the slow corner's wire values, because setup there binds. Scenes
  # given their own values by set_layer_rc -corner read far worse than sign-off (0.9 ns at the
  # channel), so the fast scenes read hold on 1.12 and not 0.88 times the capacitance.
  set_corner_rc slow
  set_dont_use $pnr_dont_use_cells
}

# Open the database of an earlier stage with every scene
proc load_scenes {name} {
  global build_dir tech_lef cell_lef sram_lef corners
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  foreach abstract [glob -nocomplain $build_dir/abstracts/*.lef] {
    read_lef $abstract
  }
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty $lib
    }
  }
  read_db $build_dir/$name.odb
  read_scenes
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
}

# Print the worst setup and hold slack of every scene
proc report_scenes {} {
  global modes corners
  foreach mode $modes {
    foreach corner $corners {
      set scene ${mode}_$corner
      puts [format "%-12s setup %8.3f  hold %8.3f" $scene \
        [get_property [lindex [find_timing_paths -scene $scene -path_delay max -sort_by_slack] 0] slack] \
        [get_property [lindex [find_timing_paths -scene $scene -path_delay min -sort_by_slack] 0] slack]]
    }
  }
}

# Source the placement tool's own commands for this point of the flow, where it has some
proc run_hook {name} {
  if {![info exists ::env(PNR_HOOKS)]} {
    return
  }
  set hook $::env(PNR_HOOKS)/$name.tcl
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}

# Return the clock arrival at a pin, midway between its early and late edge
proc arrival_at {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

# Report the clock arrivals in every mode at the one corner of the session: all
# registers, the registers on port paths, and the clock pins of blocks
proc report_clock_arrivals {file} {
  global modes corners
  if {[llength $corners] != 1} {
    error "report_clock_arrivals: load one corner, since arrivals are taken over all scenes"
  }
  set out [open $file w]
  puts $out [format "%-12s %-7s %-9s %6s %8s %8s %8s %8s" scene clock group count min_ns max_ns mean_ns spread_ns]
  foreach mode $modes {
    foreach corner $corners {
      set scene ${mode}_$corner
      set_mode $mode
      foreach clock [all_clocks] {
        set name [get_name $clock]
        set groups [dict create registers {} ports {} blocks {}]
        foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
          set cell [get_cells -of_objects $pin]
          if {[get_property $cell is_macro]} {
            dict lappend groups blocks [arrival_at $pin]
          } else {
            dict lappend groups registers [arrival_at $pin]
          }
        }
        set seen {}
        foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
          if {[get_property $port direction] eq "input"} {
            set cells [get_cells -quiet -of_objects [get_fanout -from $port -endpoints_only]]
          } else {
            set cells [get_cells -quiet -of_objects [get_fanin -to $port -startpoints_only]]
          }
          foreach cell $cells {
            if {[get_property $cell is_macro]} {
              continue
            }
            foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
              set key [get_full_name $pin]
              if {[dict exists $seen $key] || $name ni [lmap c [get_property $pin clocks] {get_name $c}]} {
                continue
              }
              dict set seen $key 1
              dict lappend groups ports [arrival_at $pin]
            }
          }
        }
        dict for {group times} $groups {
          if {![llength $times]} {
            continue
          }
          set low [tcl::mathfunc::min {*}$times]
          set high [tcl::mathfunc::max {*}$times]
          set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
          set spread [expr {max($high - $mean, $mean - $low)}]
          puts $out [format "%-12s %-7s %-9s %6d %8.3f %8.3f %8.3f %8.3f" $scene $name $group [llength $times] $low $high $mean $spread]
        }
      }
    }
  }
  close $out
  set_mode [lindex $modes 0]
}
