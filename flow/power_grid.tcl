# Power grid stage

source [file join [file dirname [info script]] common.tcl]
load_stage 2_scan_swap

# Supply pins of the cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Grid of this level
source $flow_dir/pdn_$level.tcl
pdngen

save_stage 3_power_grid
