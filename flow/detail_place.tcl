# Detailed placement stage

source [file join [file dirname [info script]] common.tcl]
load_stage 5_scan_stitch

# Add the spare groups after the chains are stitched, so that they join none
source $flow_dir/spare_cells.tcl
insert_spare_groups

# Repair slew, load and fanout on the stitched netlist, then legalize
estimate_parasitics -placement
repair_design_level
join_regions
detailed_placement

# Repair setup on the placed cells
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
join_regions
detailed_placement
check_placement -verbose

save_stage 6_place
