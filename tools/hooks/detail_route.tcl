# Timing repair of laypnr on the routed wires

# Repair on wires extracted with the kit's rules, routing again as needed
set_extraction_rules_file $extraction_rules
source [file join [file dirname [info script]] hold_repair.tcl]
set routed_repair_options {}
if {[llength $hold_repair_args]} {
  lappend routed_repair_options -hold_args $hold_repair_args
}
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin {*}$routed_repair_options \
  -extract_args [list -ext_model_file $extraction_rules] \
  -route_args [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer]

# Check the wires for opens and dead ends
check_wiring
