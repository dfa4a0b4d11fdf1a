# Global placement stage

source [file join [file dirname [info script]] common.tcl]
load_stage 3_power_grid

# Weight nets by timing, but leave buffering to the repair after stitching, since
# buffers that placement adds would stand in no fence
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density
estimate_parasitics -placement
report_worst_slack -max

save_stage 4_global_place
