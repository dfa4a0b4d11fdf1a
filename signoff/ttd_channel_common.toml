# Platform, macros, ports, crossings and corners of the channel, shared by its configurations

# The layout is built on the kit's own technology LEF, whose TopVia1 array rule the platform copy lacks
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# The overlap SRAM is the channel's only crossing (write on sclk, read on pclk). It lies inside the
# macro, where the crossing check does not look, and the frame start rule reads each address only
# after it is written.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# West element stream, from the tile's west ports
[[timing.port]]
name = ["elem_i*", "elem_q*", "elem_valid"]
input_ns = [0.2, 5.5]

# Inputs from tile registers
[[timing.port]]
name = ["blk_start", "srst_n", "frame_start", "frame_tag*", "cfg_*", "prst_n"]
input_ns = [-0.2, 2.0]

# East bins into the tile's bin sum
[[timing.port]]
name = ["bin_*"]
output_ns = [0.0, 3.7]

# Scan chains, shifted on tck
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.5, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# Scan ports carry no data in W and N, and are timed against their chain's clock with a short outside delay
[[timing.port]]
name = ["scan_in*"]
modes = ["w", "n"]
input_ns = [0.2, 2.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["w", "n"]
output_ns = [0.0, 2.5]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and the chains stitched after the first global placement"

# The kit's own Liberty revision, which synthesis, the layout and the hand-off views use, in place of the
# older copy in the OpenROAD flow's platform folder
[[corner]]
name = "slow_1p08V_125C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

# Release 4.0: the die of the outline derived at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 1363068
