# Read-data registers along an SRAM's pin edge

# Place the register behind every B_DOUT pin in the first rows past the halo.
# The scan twin's width is reserved, since the swap comes after the floorplan.
proc place_capture_registers {sram} {
  global sram_halo scan_pairs
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDefUnits]
  set site_w [expr {round(0.48 * $dbu)}]
  set row_h [expr {round(3.78 * $dbu)}]
  set box [$sram getBBox]
  set pins_north [expr {[$sram getOrient] in {MX R180}}]

  # Collect each register and the x of its pin
  set wanted {}
  foreach iterm [$sram getITerms] {
    if {![string match B_DOUT* [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {$inst eq $sram || [[$load getMTerm] getName] ne "D"} {
        continue
      }
      set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
      lappend wanted [list $pin_x $inst]
    }
  }

  # Rows just beyond the halo on the pin side
  set halo [expr {round($sram_halo * $dbu)}]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    set y [$row_box yMin]
    if {$pins_north && $y >= [$box yMax] + $halo} {
      lappend rows [list [expr {$y - [$box yMax]}] $row]
    } elseif {!$pins_north && [$row_box yMax] <= [$box yMin] - $halo} {
      lappend rows [list [expr {[$box yMin] - [$row_box yMax]}] $row]
    }
  }
  set rows [lrange [lsort -integer -index 0 $rows] 0 2]
  set free {}
  foreach entry $rows {
    lappend free [[[lindex $entry 1] getBBox] xMin]
  }

  # Left to right, each in the row where it lands nearest its pin
  set placed 0
  foreach entry [lsort -integer -index 0 $wanted] {
    lassign $entry pin_x inst
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_pairs $master]} {
      set master [dict get $scan_pairs $master]
    }
    set width [[$db findMaster $master] getWidth]
    set target [expr {($pin_x - $width / 2) / $site_w * $site_w}]
    set best -1
    set best_cost 0
    for {set i 0} {$i < [llength $rows]} {incr i} {
      set x [expr {max($target, [lindex $free $i])}]
      set cost [expr {abs($x - $target) + $i * $row_h}]
      if {$best < 0 || $cost < $best_cost} {
        set best $i
        set best_cost $cost
        set best_x $x
      }
    }
    set row [lindex $rows $best 1]
    $inst setOrient [$row getOrient]
    $inst setLocation $best_x [[$row getBBox] yMin]
    $inst setPlacementStatus LOCKED
    lset free $best [expr {$best_x + $width}]
    incr placed
  }
  puts "placed $placed capture registers of [$sram getName]"
}
