# Spare cell groups

# Spread groups of spare gates and a register over the placement regions, so
# that a later functional change can be wired from them in metal alone. Each
# group holds its inputs low with tie cells of its own, leaves its outputs
# open, and joins no scan chain. Gates and tie cells are set dont_touch so that
# repair leaves them alone. The register stays free, because a dont_touch
# register stops the tree builder.
set spare_group_cells {
  nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv0 sg13g2_inv_1 inv1 sg13g2_inv_1
  mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1 buf sg13g2_buf_1 flop sg13g2_dfrbpq_1
}
set spare_tie_cell sg13g2_tielo
# Liberty's fanout limit of 8 binds the tie nets too
set spare_tie_fanout 8

proc insert_spare_groups {} {
  global spare_regions spare_group_cells spare_tie_cell spare_tie_fanout
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDefUnits]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set tie_master [$db findMaster $spare_tie_cell]

  # Blocked areas: macros with their halo
  set blocked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set halo [expr {round(6.0 * $dbu)}]
      lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }

  set number 0
  foreach {region_name columns rows} $spare_regions {
    # Box of the region: the core, or a fence of that name
    if {$region_name eq "core"} {
      set box [$block getCoreArea]
      set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    } else {
      set region [$block findRegion $region_name]
      if {$region eq "NULL"} {
        error "spare cells: no region $region_name"
      }
      set box [lindex [$region getBoundaries] 0]
      set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    }

    # Place one group at the centre of each cell of a columns x rows grid over the box
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x0 + ($x1 - $x0) * (2 * $column + 1) / (2 * $columns)}]
        set y [expr {$y0 + ($y1 - $y0) * (2 * $row + 1) / (2 * $rows)}]

        # Move a point inside a blocked area to the nearer of its north and south edges
        foreach area $blocked {
          lassign $area bx0 by0 bx1 by1
          if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
            if {($by1 < $y1 && $by1 - $y < $y - $by0) || $by0 <= $y0} {
              set y [expr {$by1 + $row_height}]
            } else {
              set y [expr {$by0 - 2 * $row_height}]
            }
          }
        }
        set x [expr {($x / $site_width) * $site_width}]
        set y [expr {($y / $row_height) * $row_height}]

        # Create the group's cells side by side on one row, with two tie cells
        set group [format "spare%02d" $number]
        set ties {}
        set tie_nets {}
        for {set tie 0} {$tie < 2} {incr tie} {
          set inst [odb::dbInst_create $block $tie_master ${group}_tie$tie]
          set net [odb::dbNet_create $block ${group}_low$tie]
          [$inst findITerm L_LO] connect $net
          lappend ties $inst
          lappend tie_nets $net
        }
        set cursor $x
        set loads 0
        foreach {function master_name} $spare_group_cells {
          set master [$db findMaster $master_name]
          if {$master eq "NULL"} {
            error "spare cells: no master $master_name"
          }
          set inst [odb::dbInst_create $block $master ${group}_$function]
          $inst setLocation $cursor $y
          $inst setPlacementStatus PLACED
          set cursor [expr {$cursor + [$master getWidth]}]
          foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
              continue
            }
            $iterm connect [lindex $tie_nets [expr {$loads / $spare_tie_fanout}]]
            incr loads
          }
        }
        if {$loads > 2 * $spare_tie_fanout} {
          error "spare cells: $loads inputs in a group, more than two tie cells may drive"
        }
        foreach inst $ties {
          $inst setLocation $cursor $y
          $inst setPlacementStatus PLACED
          set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
        }
        incr number
      }
    }
  }

  # Keep repair away from the gates, the tie cells and their nets
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare* $name] && [[$inst getMaster] findMTerm CLK] eq "NULL"} {
      set_dont_touch [get_cells $name]
    }
  }
  foreach net [$block getNets] {
    if {[string match spare*_low* [$net getName]]} {
      set_dont_touch [get_nets [$net getName]]
    }
  }
  puts "spare cells: $number groups of [expr {[llength $spare_group_cells] / 2 + 2}] cells"
}
