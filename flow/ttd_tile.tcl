# Tile settings

# Outline
set utilization 0.52
set utilization_tolerance 0.04
set margin 20.16
set partition_gap 20.16
set core_margin 2.88
set spine_min_rows 8
set aspect_ratio 1.5

# Partitions, north to south, with the upper two mirrored so that their bin pins face the spine
set channel_instances {u_channel0 u_channel1 u_channel2 u_channel3}
set channel_orientations {MX MX R0 R0}
set channel_halo 2.0

# Regions: the east column holds the bin sum, the IFFT and the clock roots
set column_instances {u_bin_sum.* u_ifft.* u_clocking.*}

# SRAMs along the south edge of the spine, pins facing north
set sram_halo 4.0
set sram_orientation MX
set macro_orientations {MX R0}

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set pins_west {elem* casc_in_*}
set pins_east {casc_out_*}
set pins_north {pclk_w pclk_n sclk tck mode_sel prst_n srst_n scan_en test_mode scan_in* scan_out*}

# Routing and power
# Metal1 carries the rails and the cell pins, so signal routes start one layer up
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set grid_layers {Metal1 Metal5 TopMetal1 TopMetal2}
set power_pin_layer TopMetal2

# Placement
set place_density 0.62

# Scan: the tile's own chains 0 to 3, one clock root each
set scan_chain_clocks {sclk pclk_w pclk_w pclk_w}
set scan_band_rows 4
# First stage of a synchronizer wrapper, as a regular expression on the register's name
set sync_first_stage {\.stage1(\\\[[0-9]+\\\])?\$}
set scan_enable_fanout 8
set scan_enable_buffer sg13g2_buf_4

# Registers of the clock mux, clocked ahead of the test muxes, stay plain and out of the chains
set unscanned_clock_ports {pclk_w pclk_n}
