# Timing of the changed paths, before and after a change

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scenes.tcl
set ::clock_tree_built 1
set eco_dir $::env(ECO_DIR)
set layout $::env(ECO_LAYOUT)

# Read the views of the base level, then the base or the changed layout with its own extraction
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach abstract [glob -nocomplain $build_dir/abstracts/*.lef] {
  read_lef $abstract
}
foreach corner $corners {
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
}
set layout_dir [expr {$layout eq "after" ? $eco_dir : $build_dir}]
read_db $layout_dir/final.odb
read_scenes
read_spef $layout_dir/final.spef

# Report the worst slack into the request registers of the packet parser in each scene
file mkdir $eco_dir/reports
set out [open $eco_dir/reports/parser_paths_$layout.txt w]
set ends [get_pins {u_packet_parser.request*/D}]
foreach mode $modes {
  foreach corner $corners {
    set scene ${mode}_$corner
    set setup [get_property [lindex [find_timing_paths -scene $scene -path_delay max -to $ends -sort_by_slack] 0] slack]
    set hold [get_property [lindex [find_timing_paths -scene $scene -path_delay min -to $ends -sort_by_slack] 0] slack]
    puts $out [format "%-12s %-6s setup %8.3f  hold %8.3f" $scene $layout $setup $hold]
  }
}
close $out
puts [exec cat $eco_dir/reports/parser_paths_$layout.txt]
