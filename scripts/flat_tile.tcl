# Flat tile for the timer

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow kit.tcl]
set sdc_dir [file join $script_dir .. constraints]
set modes $::env(MODES)
set corners $::env(CORNERS)
set corner_libs [dict create slow $slow_libs fast $fast_libs \
  typ [list $kit_cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib $kit_sram/lib/${sram_name}_typ_1p20V_25C.lib]]

# Read the views of each corner
define_corners {*}$corners
foreach corner $corners {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# Link the tile netlist with the channel netlist under each instance
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(CHANNEL_NETLIST)
link_design ttd_tile
set channels [lsort [lmap cell [get_cells -filter "ref_name == ttd_channel" *] {get_name $cell}]]
puts "linked ttd_tile with [llength $channels] channels ($channels), [llength [get_cells -hierarchical *]] cells"
if {[llength $channels] != 4} {
  error "the tile holds [llength $channels] channel instances, planned 4"
}

# Make a scene of each mode and corner
foreach mode $modes {
  set_mode $mode
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty [lmap lib [dict get $corner_libs $corner] {file normalize $lib}]
  }
}

# Read the parasitics of the tile and of every channel instance
# The tile net that reaches a channel port gets the channel's part of it added, which the timer reports as summed entries.
read_spef $::env(TILE_SPEF)
foreach channel $channels {
  read_spef -path $channel $::env(CHANNEL_SPEF)
}
puts "parasitics from $::env(TILE_SPEF) and $::env(CHANNEL_SPEF)"

# Read the constraints of every mode, with clocks propagated through the tree
# Once the tree is built the port budgets count from the mean clock arrival, which the
# constraints find when they are read, so the parasitics come first. Before the tree the
# clocks stay ideal unless the caller asks for the unbuffered nets to be timed.
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
# A check's bad input can name a mode's file in SDC_<MODE>.
foreach mode $modes {
  set sdc [file join $sdc_dir ttd_tile_$mode.sdc]
  if {[info exists ::env(SDC_[string toupper $mode])]} {
    set sdc $::env(SDC_[string toupper $mode])
  }
  read_sdc -mode $mode $sdc
  set_mode $mode
  if {$::clock_tree_built || $::env(PROPAGATED_CLOCKS)} {
    set_propagated_clock [all_clocks]
  }
}
set_mode [lindex $modes 0]
