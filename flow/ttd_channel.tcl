# Element channel partition settings

# Outline
set utilization 0.52
set utilization_tolerance 0.04
set core_margin_x 2.88
set core_margin_y 3.78


# SRAMs against the south edge, pins facing north, overlap at the west end and coefficients in the east half
set sram_halo 4.0
set overlap_sram_x 0.0
set coef_sram_centre 0.75
set sram_orientation MX
set macro_orientations {MX}

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pins_west {elem_i* elem_q* elem_valid blk_start}
set pins_east_north {bin_*}
set pins_east {*}
set bin_pin_span 60.0

# Routing and power
# Metal1 carries the rails and the cell pins, so signal routes start one layer up
set min_routing_layer Metal2
set max_routing_layer Metal5
set grid_layers {Metal1 Metal5 TopMetal1}
set power_pin_layer TopMetal1

# Placement
set place_density 0.62
set repair_dont_use {}

# Scan: one chain a clock root, in chain order
set scan_chain_clocks {sclk pclk pclk pclk}
set scan_band_rows 4
# First stage of a synchronizer wrapper, as a regular expression on the register's name
set sync_first_stage {\.stage1(\\\[[0-9]+\\\])?\$}
set scan_enable_fanout 8
set scan_enable_buffer sg13g2_buf_4
set unscanned_clock_ports {}

# Ports
set port_buffer sg13g2_buf_4

# Clock tree
# IHP's fanout limit of 8 binds clock nets too, and one load is left on each
# leaf cluster for an SRAM clock pin.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_max_fanout 8
set clock_cluster_size 7
set clock_max_skew 0.2

# Timing repair after the tree
set setup_margin 0.05
set hold_margin 0.1

# Routing
# Capacity kept back on each layer, the most on the crowded Metal2 and Metal3
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_ratio_margin 30

# Fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Spare groups: 17 x 2 over the core, no point more than about 150 um from one
set spare_regions {core 17 2}
