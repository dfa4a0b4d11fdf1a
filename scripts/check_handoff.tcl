# Hand-off views in a fresh timing session

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set handoff $::env(HANDOFF)

# Read the kit's cells and SRAM, and the channel views for the tile
foreach lib $::env(KIT_LIBS) {
  read_liberty $lib
}
if {$level eq "ttd_tile"} {
  read_liberty $handoff/ttd_channel/ttd_channel_$::env(CHANNEL_MODE)_$corner.lib
}

# Link the routed netlist and annotate its parasitics
read_verilog $handoff/$level/$level.v
link_design $level
read_spef $handoff/$level/${level}_$corner.spef
read_sdc $handoff/$level/${level}_$mode.sdc

# List the drivers that the parasitics leave out, with the loads of their nets
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
puts "ANNOTATION [lindex [split [string trim $annotation] \n] 0]"
foreach name [regexp -all -inline {(?n)^ \S+$} $annotation] {
  set pin [get_pins -quiet [string trim $name]]
  if {$pin eq ""} {
    set pin [get_ports [string trim $name]]
  }
  # An open output, such as a spare cell's, has the net NULL and no load
  set net [get_nets -quiet -of_objects $pin]
  set loads [expr {$net in {"" NULL} ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
  puts "UNANNOTATED [string trim $name] $loads"
}

# Report the worst paths of each side
foreach {side delay} {setup max hold min} {
  set worst [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
  if {$worst eq ""} {
    puts "READBACK $side none"
    continue
  }
  puts [format "READBACK %s %.4f %s %s" $side [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  report_checks -path_delay $delay -fields {slew cap} -digits 3 > $::env(WORK)/${level}_${mode}_${corner}_$side.rpt
}
