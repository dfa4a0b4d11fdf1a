# Antenna diodes at the edges of hardened blocks

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0

# Place a diode on a net beside a point, for the legalizer to move into a row
proc add_diode {net x y} {
  global block diode_master diodes
  set inst [odb::dbInst_create $block $diode_master "block_antenna_[incr diodes]"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $antenna_block_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }

    # Place one beside each input pin of the block
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $net $x $y
      continue
    }

    # Place one beside each gate that an output of the block drives
    foreach load [$net getITerms] {
      if {$load eq $iterm || ![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} {
        continue
      }
      lassign [[$load getInst] getLocation] x y
      add_diode $net $x $y
    }
  }
}
puts "placed $diodes antenna diodes at the edges of [join $antenna_block_masters {, }]"
global_connect
detailed_placement
