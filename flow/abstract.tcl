# Abstract of a routed level

source [file join [file dirname [info script]] common.tcl]
read_views
read_db $build_dir/final.odb

# Write the abstract with every used layer blocked over the die
set out $build_dir/views
file mkdir $out
write_abstract_lef -bloat_occupied_layers $out/$level.lef
puts "wrote the abstract of $level"
