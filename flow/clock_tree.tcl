# Clock tree stage

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scenes.tcl
load_scenes 6_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Drop the fences of the placement
# The tree builder legalizes its buffers outside every fence, far from their
# registers, and the cells of the fences are placed by now.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Buffer the ports
# Sign-off wants a cell between every switching port and its logic. Clock and
# constant ports are left out.
buffer_ports -buffer_cell $port_buffer
detailed_placement

# Keep the port buffers through the repairs, which take out buffers that do not pay
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match *_buf_* [[$inst getMaster] getName]]} {
      set_dont_touch [$inst getName]
    }
  }
}

# Move the clock roots to where the spine meets the east column
if {[info exists clock_root_cells]} {
  source $build_dir/floorplan_size.tcl
  lassign $spine_box spine_x0 spine_y0 spine_x1 spine_y1
  lassign $column_box column_x0 column_y0 column_x1 column_y1
  set root_x [expr {round($column_x0 * $dbu)}]
  set root_y [expr {round(($spine_y0 + $spine_y1) / 2 * $dbu)}]
  set moved 0
  foreach inst [$block getInsts] {
    foreach pattern $clock_root_cells {
      if {[string match $pattern [$inst getName]]} {
        $inst setLocation $root_x $root_y
        incr moved
        break
      }
    }
  }
  puts "moved $moved clock root cells to [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]"
  detailed_placement
}

# Take the SRAM clock pins off their nets
# The tree builder would give the SRAMs a tree of their own, clocked apart from
# the registers, so they are hung on the register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_name} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    lappend sram_clocks $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}

# Build the trees
set clock_tree_options {}
run_hook clock_tree
set_cts_config -buf_list $clock_buffers -root_buf $clock_root_buffer
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -apply_ndr none {*}$clock_tree_options
report_cts

# Return the name of the net at the head of the chain of buffers that drives a net
proc buffered_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match *_buf_* [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Hang each SRAM clock pin on the nearest leaf net of its root with room for one more load
set leaves {}
set leaf_loads {}
foreach net [$block getNets] {
  set sinks 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
    }
  }
  if {$sinks == 0 || $sinks >= $clock_max_fanout || $driver eq ""} {
    continue
  }
  if {![string match *_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lappend leaves [list $net [buffered_root $net] [$driver getInst]]
  dict set leaf_loads [$net getName] $sinks
}
foreach {iterm root} $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_root driver
    if {$leaf_root ne $root || [dict get $leaf_loads [$net getName]] >= $clock_max_fanout} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock tree: no leaf net of $root has room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  dict incr leaf_loads [$best getName]
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName], [format %.1f [expr {$best_distance / double($dbu)}]] um from its driver"
}

# Read the constraints again against the tree, so that port delays count from the mean arrival
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_scenes

# Repair setup and hold at both corners
set hold_repair_args {}
run_hook hold_repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_scenes

save_stage 7_clock_tree
