# Constraints of each mode at one speed grade, as timed on the built tree

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scenes.tcl
set ::clock_tree_built 1

# Read the routed level with the slow corner's parasitics before its constraints
# Each port delay refers to the port register nearest the mean clock arrival when the constraints
# are read, and the sign-off picks it on extracted wires at each corner alone. With both corners
# loaded and no parasitics, the tile's scan shift ports took a register 0.23 ns after the slow
# mean of the tck port registers, whose tree runs through both roots.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach abstract [glob -nocomplain $build_dir/abstracts/*.lef] {
  read_lef $abstract
}
foreach lib [corner_libs slow] {
  read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $build_dir/spef/${level}_slow.spef
read_scenes

# Write each mode's constraints with the grade's periods of the environment
set grade $::env(GRADE)
foreach mode $modes {
  set_mode $mode
  write_sdc $build_dir/final_${grade}_$mode.sdc
}
puts "wrote the constraints of $level at grade $grade ($::env(PCLK_W_PERIOD) ns pclk_w)"
