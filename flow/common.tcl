# Common set-up of every stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl
set level $::env(LEVEL)
source $flow_dir/$level.tcl
set build_dir $::env(BUILD_DIR)
set sdc_file $::env(FLOW_SDC)

# Read the physical and slow timing views
proc read_views {} {
  global tech_lef cell_lef sram_lef slow_libs build_dir
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  foreach abstract [glob -nocomplain $build_dir/abstracts/*.lef] {
    read_lef $abstract
  }
  foreach lib $slow_libs {
    read_liberty $lib
  }
  foreach view [glob -nocomplain $build_dir/abstracts/*_slow.lib] {
    read_liberty $view
  }
}

# Read the constraints and the wire values
proc read_timing {} {
  global sdc_file pnr_dont_use_cells
  read_sdc $sdc_file
  set_corner_rc slow
  set_dont_use $pnr_dont_use_cells
}

# Repair slew, load and fanout with the level's repair cells
proc repair_design_level {} {
  if {[llength $::repair_dont_use]} {
    set_dont_use $::repair_dont_use
  }
  repair_design
  if {[llength $::repair_dont_use]} {
    unset_dont_use $::repair_dont_use
  }
}

# Open the database of an earlier stage
proc load_stage {name} {
  global build_dir
  read_views
  read_db $build_dir/$name.odb
  read_timing
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
}

# Write the database and its DEF
proc save_stage {name} {
  global build_dir
  global_connect
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
  write_verilog $build_dir/$name.v
  puts "saved $build_dir/$name.odb"
}

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *_buf_* $master] || [string match *_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match *gcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Registers of the design, as odb instances
proc registers {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"} {
      lappend result $inst
    }
  }
  return $result
}

# Names of the ports that match any of the patterns
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  return [lsort -unique $names]
}

# Put new cells into the fence in which they stand
proc join_regions {} {
  set block [ord::get_db_block]
  set joined 0
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} {
      continue
    }
    set group [lindex $groups 0]
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
          continue
        }
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr joined
        }
      }
    }
  }
  if {$joined} {
    puts "$joined new cells joined the fence that they stand in"
  }
}
