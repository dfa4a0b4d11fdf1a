# Scan flip-flop swap

source [file join [file dirname [info script]] common.tcl]
load_stage 1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no scan_en net"
}

# Swap every register for its scan twin and hold it in capture while scan_en is low.
# Registers clocked straight from pclk_w or pclk_n stay plain, because they sit
# ahead of the test clock muxes and never see tck.
set swapped 0
set kept {}
foreach inst [registers] {
  set master [[$inst getMaster] getName]
  if {[clock_root [$inst findITerm CLK]] in $unscanned_clock_ports} {
    lappend kept [$inst getName]
    continue
  }
  if {![dict exists $scan_pairs $master]} {
    if {[[$inst getMaster] findMTerm SCE] eq "NULL"} {
      error "scan swap: no scan twin for [$inst getName] ($master)"
    }
    continue
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_pairs $master]] $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  incr swapped
}
puts "swapped $swapped registers to scan flip-flops"
puts "kept [llength $kept] registers plain: [lsort $kept]"

save_stage 2_scan_swap
