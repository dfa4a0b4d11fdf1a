# Picture of a routed level

source [file join [file dirname [info script]] kit.tcl]
set build_dir $::env(BUILD_DIR)
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach abstract [glob -nocomplain $build_dir/abstracts/*.lef] {
  read_lef $abstract
}
read_def $::env(PICTURE_DEF)

# Show the cells and signal wires, without the fill cells and the upper grid layers
set options [list -display_option [list {Instances/Physical/Fill cell} false]]
foreach layer {TopMetal1 TopMetal2} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)
