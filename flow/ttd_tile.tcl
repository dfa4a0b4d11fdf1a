# Tile settings

# Outline
set utilization 0.52
set utilization_tolerance 0.04
set margin 20.16
set partition_gap 16.38
set core_margin 2.88
set spine_min_rows 13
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
set output_sram_passage 14.4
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

# Ports
set port_buffer sg13g2_buf_4

# Clock tree
# The roots stand where the spine meets the east column, so that the trees of
# the partitions and of the spine both run west from there.
set clock_root_cells {u_clocking.u_pclk_mux.* u_clocking.u_pclk_test_mux.* u_clocking.u_sclk_test_mux.*}
# IHP's fanout limit of 8 binds clock nets too, and one load is left on each
# leaf cluster for an SRAM clock pin.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_max_fanout 8
set clock_cluster_size 7
set clock_max_skew 0.2

# Timing repair after the tree
set setup_margin 0.05
# Hold repair pads only the ends that miss the margin. Left to pad ends that already met it,
# it put a buffer on u_bin_sum.sum_i[12]/D at +0.33 ns of hold, which took 0.14 ns from the
# tile's worst setup path at the 150 MHz grade. The final stage takes about 0.014 ns of hold
# from the routed figure and the sign-off reads up to 0.006 ns less, so the margin is 0.14.
set hold_repair_missed_only 1
set hold_margin 0.14

# Slew repair on the tile's long nets leaves out the weakest buffer. In release 1.0.1 it
# strung five sg13g2_buf_1 at 0.47 to 0.58 ns slew from u_block_framing.frame_tag[0] across
# the channel strips to u_channel3, 3.05 ns of the path, where sg13g2_buf_4 took 1.28 ns.
set repair_dont_use {sg13g2_buf_1}

# Routing
# Capacity kept back on each layer. The spine reaches the column and the
# channels' pins through the rows above the output SRAM, where the channel's
# cuts left up to 4 tracks of overflow in a gcell while detailed routing closed
# there, so the tile keeps back less. Metal3 carries that traffic east, and at
# 0.2 it left 2 edges over at the SRAM's top corner with the passage beside it.
set route_layer_adjustments {Metal2 0.3 Metal3 0.15 Metal4 0.05 Metal5 0.0 TopMetal1 0.0}
set antenna_cell sg13g2_antennanp
set antenna_ratio_margin 30
# The channel abstract carries no antenna values
set antenna_block_masters {ttd_channel}

# Fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Spare groups: 13 along the spine and 2 x 9 over the column, no point of
# either more than about 150 um from one
set spare_regions {spine 13 1 column 2 9}
