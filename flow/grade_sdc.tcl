# Constraints of each mode at one speed grade, as timed on the built tree

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scenes.tcl
set ::clock_tree_built 1
load_scenes final

# Write each mode's constraints with the grade's periods of the environment
set grade $::env(GRADE)
foreach mode $modes {
  set_mode $mode
  write_sdc $build_dir/final_${grade}_$mode.sdc
}
puts "wrote the constraints of $level at grade $grade ($::env(PCLK_W_PERIOD) ns pclk_w)"
