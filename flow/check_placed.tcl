# Checks of a placed level in one mode

source [file join [file dirname [info script]] common.tcl]
set mode $::env(MODE)
set report $build_dir/reports/checks_$mode.txt
file mkdir [file dirname $report]
set failures {}

read_views
read_db $build_dir/5_scan_stitch.odb

# Constraints that match nothing
utl::teeStringBegin
set read_error [catch {read_sdc $sdc_file} message]
set sdc_log [utl::teeStringEnd]
if {$read_error} {
  lappend failures "constraints: $message"
}
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|does nothing|no .* matches|is empty} $line]} {
    lappend failures "constraints: $line"
  }
}
set_corner_rc slow

# Unconstrained endpoints
set check_file $build_dir/reports/check_setup_$mode.txt
check_setup -verbose -unconstrained_endpoints -no_clock > $check_file
set text [string trim [read [set channel [open $check_file]]]]
close $channel
if {$text ne ""} {
  lappend failures "timing: unconstrained endpoints or unclocked registers, see $check_file"
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# Macros inside the core, on the manufacturing grid, in the planned orientation, apart
set grid [expr {round(0.005 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni $macro_orientations} {
    lappend failures "macro $name has orientation [$inst getOrient], not one of $macro_orientations"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# Every supply pin on its net, and the grid whole
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {[incr open_supplies] <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
if {$open_supplies > 10} {
  lappend failures "[expr {$open_supplies - 10}] more supply pins are not connected"
}
# Legalize a copy in memory first, so that the rails reach the cells
detailed_placement
write_def $build_dir/reports/5_scan_stitch_legal.def
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid: $net: $message"
  }
}

# Result
set out [open $report w]
puts $out "checks of [file tail $build_dir] in mode $mode"
foreach failure $failures {
  puts $out "FAIL $failure"
}
if {[llength $failures] == 0} {
  puts $out "PASS constraints, endpoints, macros and supplies"
}
close $out
puts [exec cat $report]
if {[llength $failures]} {
  file rename -force $report $report.failed
  exit 1
}
