# Functional change of a routed level

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scenes.tcl
set ::clock_tree_built 1
set eco_dir $::env(ECO_DIR)
set edits $::env(ECO_EDITS)
load_scenes final
set block [ord::get_db_block]

# Print the worst slack into the packet parser's registers in every scene
proc report_parser {} {
  set ends [get_pins -quiet {u_packet_parser.*/D}]
  foreach mode $::modes {
    foreach corner $::corners {
      set scene ${mode}_$corner
      puts [format "parser %-12s setup %8.3f  hold %8.3f" $scene \
        [get_property [lindex [find_timing_paths -scene $scene -path_delay max -to $ends -sort_by_slack] 0] slack] \
        [get_property [lindex [find_timing_paths -scene $scene -path_delay min -to $ends -sort_by_slack] 0] slack]]
    }
  }
}

# Time the base layout on its own extraction
read_spef $build_dir/final.spef
puts "before the change:"
report_scenes
report_parser

# Edit commands of the change
# Every net that gains or loses a pin is routed again, and only those.
set ::touched {}
set ::added {}
proc eco_remove_fill {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    error "eco: $name is not a fill cell"
  }
  odb::dbInst_destroy $inst
}
proc eco_add_cell {master_name name x y orient} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
    error "eco: no cell $master_name, or an instance $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::added $name
}
proc eco_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create $block $name
}
proc eco_connect {inst_name pin net_name} {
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
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched $net_name
}

# Make the edits inside an incremental global route
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
source $edits
global_connect
set touched [lsort -unique $::touched]
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco: [llength $::added] cells added: $::added"
puts "eco: [llength $touched] nets rerouted: $touched"

# Check that the new cells sit on free sites
check_placement -verbose

# Route the changed nets with every other wire held in place
# Left free, the router moved the wires of a clock leaf and two data nets beside the new pins.
set held {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && ![$net isSpecial] && [lsearch -exact -sorted $touched [$net getName]] < 0} {
    $net setWireType FIXED
    lappend held $net
  }
}
puts "eco: [llength $held] nets held in place"
file mkdir $eco_dir/reports
detailed_route -output_drc $eco_dir/reports/route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
foreach net $held {
  $net setWireType ROUTED
}
check_antennas
run_hook eco_route

# Fill what the change left free
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the changed layout, its constraints and its extraction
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
report_parser
