# Tile floorplan: partitions, SRAMs, capture registers, regions and pins

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
lassign $spine_box spine_x0 spine_y0 spine_x1 spine_y1
lassign $column_box column_x0 column_y0 column_x1 column_y1

# Channel strips from the placed abstract, the upper two mirrored
foreach name $channel_instances orientation $channel_orientations {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "floorplan: no placed channel $name"
  }
  place_macro -macro_name $name -location [list $strip_x $strip_y($name)] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Tell the spine SRAMs apart by the clock of their write port
set cascade_sram ""
set output_sram ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_name} {
    continue
  }
  set clocks {}
  foreach clock [get_property [get_pins [$inst getName]/A_CLK] clocks] {
    lappend clocks [get_name $clock]
  }
  if {$clocks eq "sclk"} {
    set cascade_sram $inst
  } elseif {[lsearch -glob $clocks pclk*] >= 0} {
    set output_sram $inst
  }
}
if {$cascade_sram eq "" || $output_sram eq ""} {
  error "floorplan: the cascade delay SRAM (written on sclk) and the output SRAM (written on pclk) were not both found"
}

# Cascade delay SRAM at the west end of the spine, output SRAM at its east end
set sram_w [expr {[[$cascade_sram getMaster] getWidth] / double($dbu)}]
set sram_y [expr {$spine_y0 + $sram_halo}]
set west_x [expr {round(($spine_x0 + $sram_halo) / 0.48) * 0.48}]
# Keep a passage between the output SRAM and the spine's east end. Every net between the spine
# and the column enters it through the rows above that SRAM, and with the SRAM flush against the
# end its top corner held the tile's global-route overflow (11 edges in release 2.0 at 150 MHz).
set east_x [expr {round(($spine_x1 - $sram_halo - $sram_w - $output_sram_passage) / 0.48) * 0.48}]
place_macro -macro_name [$cascade_sram getName] -location [list $west_x $sram_y] -orientation $sram_orientation
place_macro -macro_name [$output_sram getName] -location [list $east_x $sram_y] -orientation $sram_orientation
$cascade_sram setPlacementStatus FIRM
$output_sram setPlacementStatus FIRM

# Keep rows clear of the partitions and SRAMs
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Put each read-data register above its output pin
source $flow_dir/capture_registers.tcl
place_capture_registers $cascade_sram
place_capture_registers $output_sram

# Fence the column and the spine
# The column takes its modules' named cells and the unnamed gates that the
# outline found to be theirs, and the spine every other cell.
proc fence {name box patterns {gates {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set region [odb::dbRegion_create $block $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getGroup] ne "NULL" || [$inst isFixed]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]] || [dict exists $gates [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "region $name holds $count cells"
}
set gates {}
foreach gate $column_gates {
  dict set gates $gate 1
}
fence column $column_box $column_instances $gates
fence spine $spine_box {*}

# Pins by edge, with the north pins above the east column
set_io_pin_constraint -pin_names [port_names $pins_west] -region left:*
set_io_pin_constraint -pin_names [port_names $pins_east] -region right:*
set_io_pin_constraint -pin_names [port_names $pins_north] -region top:$column_x0-$die_x1
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
