# Near-failing late paths of a stage

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scenes.tcl
set stage $::env(PATH_STAGE)
set ::clock_tree_built [expr {$stage ni {6_place}}]
load_scenes $stage

# Read the wires of the stage
if {$stage in {9_route final}} {
  read_spef $build_dir/spef/${level}_slow.spef
} elseif {$stage eq "8_global_route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Write the worst path to every endpoint below the slack bound
set bound $::env(PATH_SLACK_MAX)
set out $::env(PATH_FILE)
report_checks -scene [lindex $modes 0]_slow -path_delay max -format json -slack_max $bound \
  -group_path_count 100000 -endpoint_path_count 1 > $out
puts "path_classes: wrote the paths under $bound ns of $level at $stage to $out"
