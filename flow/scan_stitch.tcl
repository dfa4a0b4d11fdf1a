# Scan stitching by location

source [file join [file dirname [info script]] common.tcl]
load_stage 4_global_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Sort the scan flip-flops by the clock that reaches them in functional mode
set by_clock {}
foreach inst [registers] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set clocks {}
  foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] {
    lappend clocks [get_name $clock]
  }
  if {[llength $clocks] != 1} {
    error "scan stitch: [$inst getName] is reached by clocks {$clocks}, not by one"
  }
  dict lappend by_clock [lindex $clocks 0] $inst
}
dict for {clock insts} $by_clock {
  puts "$clock: [llength $insts] scan flip-flops"
}

# Order a set of flip-flops in a serpentine of horizontal bands, west to east in even bands
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# Share each clock's flip-flops among its chains in contiguous pieces of the serpentine
set band [expr {round($scan_band_rows * 3.78 * $dbu)}]
set chains {}
foreach clock [lsort -unique $scan_chain_clocks] {
  set numbers {}
  for {set i 0} {$i < [llength $scan_chain_clocks]} {incr i} {
    if {[lindex $scan_chain_clocks $i] eq $clock} {
      lappend numbers $i
    }
  }
  if {![dict exists $by_clock $clock]} {
    error "scan stitch: no scan flip-flop on clock $clock"
  }
  set order [serpentine [dict get $by_clock $clock] $band]
  set count [llength $numbers]
  set total [llength $order]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    dict set chains [lindex $numbers $k] [lrange $order $first $last]
  }
}
foreach clock [dict keys $by_clock] {
  if {$clock ni $scan_chain_clocks} {
    error "scan stitch: the flip-flops on $clock have no chain"
  }
}

# A chain must not end on the first stage of a synchronizer, which shifts in a value
# that the crossing check cannot follow: move the nearest other flip-flop to the end.
dict for {number order} $chains {
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    if {![regexp $sync_first_stage [[lindex $order $i] getName]]} {
      break
    }
  }
  if {$i < 0} {
    error "scan stitch: chain $number holds only synchronizer first stages"
  }
  dict set chains $number [concat [lreplace $order $i $i] [list [lindex $order $i]]]
}

# Net on an output pin, made if the pin has none
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Connect scan_in to the first, each Q to the next SCD, and the last Q to scan_out
set record [open $build_dir/scan_chains.txt w]
dict for {number order} [lsort -stride 2 -integer -index 0 $chains] {
  set in_port [$block findBTerm "scan_in\[$number\]"]
  set out_port [$block findBTerm "scan_out\[$number\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$number\]"]
    $in_port connect $net
  }
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    set net [output_net $inst Q]
  }

  # Free scan_out from its tie cell
  set old [$out_port getNet]
  if {$old ne "NULL"} {
    $out_port disconnect
    foreach iterm [$old getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[string match *tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    odb::dbNet_destroy $old
  }
  $out_port connect $net
  puts "chain $number: [llength $order] flip-flops, [lindex $scan_chain_clocks $number]"
  puts $record "chain $number [lindex $scan_chain_clocks $number] [llength $order]"
  foreach inst $order {
    puts $record "  [$inst getName]"
  }
}
close $record

# Buffer scan_en as a tree, clustered by place, within the library's fanout limit
proc scan_enable_tree {net loads fanout buffer depth} {
  if {[llength $loads] <= $fanout} {
    foreach iterm $loads {
      $iterm connect $net
    }
    return
  }

  # Split along the longer side into groups that each get a buffer
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $loads {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set levels [expr {int(ceil(log([llength $loads]) / log($fanout) - 1e-9))}]
  set capacity [expr {int(pow($fanout, $levels - 1))}]
  set groups [expr {int(ceil([llength $loads] / double($capacity)))}]
  set total [llength $sorted]
  set block [ord::get_db_block]
  for {set g 0} {$g < $groups} {incr g} {
    set part [lrange $sorted [expr {$g * $total / $groups}] [expr {($g + 1) * $total / $groups - 1}]]
    set sum_x 0
    set sum_y 0
    foreach iterm $part {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set name "scan_en_buf_${depth}_[incr ::scan_enable_buffers]"
    set inst [odb::dbInst_create $block $buffer $name]
    $inst setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set out [odb::dbNet_create $block "${name}_net"]
    [$inst findITerm X] connect $out
    scan_enable_tree $out $part $fanout $buffer [expr {$depth + 1}]
  }
}
# Take down the buffers and inverter pairs that placement put on scan_en, keeping
# their loads. Every load must sit behind an even number of inverters.
proc scan_enable_loads {net inverted} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    $iterm disconnect
    set master [[$inst getMaster] getName]
    if {[string match *_buf_* $master]} {
      set output X
      set next $inverted
    } elseif {[string match *_inv_* $master]} {
      set output Y
      set next [expr {!$inverted}]
    } else {
      if {$inverted} {
        error "scan stitch: [$inst getName] takes scan_en inverted"
      }
      lappend loads $iterm
      continue
    }
    set out [[$inst findITerm $output] getNet]
    odb::dbInst_destroy $inst
    if {$out ne "NULL"} {
      lappend loads {*}[scan_enable_loads $out $next]
      odb::dbNet_destroy $out
    }
  }
  return $loads
}
set scan_enable_buffers 0
set scan_enable [$block findNet scan_en]
set loads [scan_enable_loads $scan_enable 0]
scan_enable_tree $scan_enable $loads $scan_enable_fanout [$db findMaster $scan_enable_buffer] 0
puts "scan_en: [llength $loads] loads behind $scan_enable_buffers buffers"
join_regions

save_stage 5_scan_stitch

# Copy of the netlist without the scan outputs, for the equivalence check
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $build_dir/5_scan_stitch_unscanned.v
