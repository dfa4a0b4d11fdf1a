# Channel floorplan: SRAMs, capture registers and pins

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set die_y1 [expr {[[$block getDieArea] yMax] / double($dbu)}]

# Find the SRAMs and tell them apart by the clock of their write port
set overlap_sram ""
set coef_sram ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_name} {
    continue
  }
  set write_clock [clock_root [$inst findITerm A_CLK]]
  if {$write_clock eq "sclk"} {
    set overlap_sram $inst
  } elseif {$write_clock eq "pclk"} {
    set coef_sram $inst
  }
}
if {$overlap_sram eq "" || $coef_sram eq ""} {
  error "floorplan: the overlap SRAM (written on sclk) and the coefficient SRAM (written on pclk) were not both found"
}
set sram_master [$overlap_sram getMaster]
set sram_w [expr {[$sram_master getWidth] / double($dbu)}]
set sram_h [expr {[$sram_master getHeight] / double($dbu)}]

# Place both against the south edge with the pins facing north
set overlap_x [expr {$core_x0 + $overlap_sram_x}]
set coef_x [expr {$core_x0 + $coef_sram_centre * ($core_x1 - $core_x0) - $sram_w / 2}]
set coef_x [expr {round($coef_x / 0.48) * 0.48}]
place_macro -macro_name [$overlap_sram getName] -location [list $overlap_x $core_y0] -orientation $sram_orientation
place_macro -macro_name [$coef_sram getName] -location [list $coef_x $core_y0] -orientation $sram_orientation
foreach inst [list $overlap_sram $coef_sram] {
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "placed %s (%s) at %.2f %.2f %.2f %.2f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Keep rows clear of the SRAMs and their halo
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Put each read-data register above its output pin
source $flow_dir/capture_registers.tcl
foreach inst [list $overlap_sram $coef_sram] {
  place_capture_registers $inst
}

# Pins by edge, with the bins at the north end of the east edge
set west [port_names $pins_west]
set east_north [port_names $pins_east_north]
set east {}
foreach name [port_names $pins_east] {
  if {$name ni $west && $name ni $east_north} {
    lappend east $name
  }
}
set split_y [expr {$die_y1 - $bin_pin_span}]
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east_north -region right:$split_y-$die_y1
set_io_pin_constraint -pin_names $east -region right:0-$split_y
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
