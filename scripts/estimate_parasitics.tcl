# Estimated parasitics of a placed level

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
load_stage $::env(STAGE)
estimate_parasitics -placement -spef_file $::env(SPEF)
puts "wrote $::env(SPEF)"
