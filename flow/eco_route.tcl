# Metal-only change of a routed level

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scenes.tcl
set ::clock_tree_built 1
set eco_dir $::env(ECO_DIR)
set edits $::env(ECO_EDITS)
load_scenes final
set block [ord::get_db_block]

# Timing of the base layout on its own extraction
read_spef $build_dir/final.spef
puts "before the change:"
report_scenes

# Connection changes
# Both the net that a pin leaves and the one that it joins are rerouted.
set touched {}
proc eco_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create $block $name
}
proc eco_reconnect {inst_name pin net_name} {
  global touched
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "eco: no instance $inst_name or no net $net_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  # A spare and its tie net are dont_touch until they are used
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    lappend touched [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched $net_name
}

foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
source $edits
set touched [lsort -unique $touched]
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco: [llength $touched] nets rerouted: $touched"

# Route the touched nets again
file mkdir $eco_dir/reports
detailed_route -output_drc $eco_dir/reports/route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
check_antennas

# Write the changed layout and its timing
set build_dir $eco_dir
save_stage final
set out [open $eco_dir/rerouted_nets.txt w]
puts $out [join $touched "\n"]
close $out
foreach mode $modes {
  set_mode $mode
  write_sdc $eco_dir/final_$mode.sdc
}
set_mode [lindex $modes 0]
extract_parasitics -ext_model_file $extraction_rules
write_spef $eco_dir/final.spef
read_spef $eco_dir/final.spef
puts "after the change:"
report_scenes
