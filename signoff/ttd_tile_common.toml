# Platform, macros, ports, crossings and corners of the tile, shared by its configurations

# The layout is built on the kit's own technology LEF, whose TopVia1 array rule the platform copy lacks
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# The output buffer SRAM crosses from pclk to sclk inside the macro, where the crossing check does
# not look. Its read side runs at a fixed latency, and its write count feeds only an assertion.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Element channel partition, hardened and placed four times
[[macro]]
name = "ttd_channel"
lef = "build/ttd_tile/abstracts/ttd_channel.lef"
gds = "build/ttd_channel/final.gds"
lib = { slow = "$channel_slow", typical = "$channel_typical", fast = "$channel_fast" }
# The channel's whole run of the same grade, whose power each copy counts
report = "build/signoff/$channel_run/report.json"

# Data ports in shift keep their functional figures against tck
[[timing.port]]
name = ["elem*"]
modes = ["shift"]
input_ns = [0.5, 4.5]

[[timing.port]]
name = ["casc_in_*"]
modes = ["shift"]
input_ns = [0.5, 5.5]

[[timing.port]]
name = ["casc_out_*"]
modes = ["shift"]
output_ns = [0.0, 5.0]

# Scan chains, shifted on tck
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.5, 8.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 8.0]

# Scan ports carry no data in W and N, and are timed against their chain's clock with a short outside delay
[[timing.port]]
name = ["scan_in*"]
modes = ["w", "n"]
input_ns = [0.5, 1.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["w", "n"]
output_ns = [0.0, 1.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and the chains stitched after the first global placement"

# Processing resets that fall while a coefficient write is held, at the first clock's period
[[extra_bench]]
top = "ttd_held_write_tb"
files = ["tb/ttd_tb_pkg.sv", "tests/bench/ttd_held_write_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+seed=1"]

# Row headers, with a reset among them and two tiles in series
[[extra_bench]]
top = "ttd_row_header_tb"
files = ["tb/ttd_tb_pkg.sv", "tests/bench/ttd_row_header_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+case=row_headers +seed=1", "+case=row_headers +mode=n +seed=4", "+case=row_reset +seed=2", "+case=row_series +mode=n +seed=3"]

# Asynchronous clock select into the pclk_w side of the clock mux
[[crossing]]
scheme = "synchroniser"
from = ["mode_sel"]
reason = "mode_sel is an outside pin that may change at any time, and only the pclk_w side of the clock mux reads it, through two stages"

# Clock mux handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_clocking.u_pclk_mux.request_n"]
gated_by = ["u_clocking.u_pclk_mux.u_sync_halt.q"]
reason = "the pclk_w side requests pclk_n, whose second stage is the closed register of the pclk_n gate and takes the halt too, and waits for the gate to be seen open, which returns through synchronizers of its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocking.u_pclk_mux.closed_n"]
gated_by = ["u_clocking.u_pclk_mux.halt", "u_clocking.u_pclk_mux.stopped", "u_clocking.u_pclk_mux.select_held", "u_clocking.u_pclk_mux.u_sync_w.q", "u_clocking.u_pclk_mux.request_n", "u_clocking.u_pclk_mux.u_sync_halted.q", "u_clocking.u_pclk_mux.u_sync_idle.q", "u_clocking.root_stop"]
reason = "the closed pclk_n gate returns to pclk_w through three chains: a plain synchronizer, and two first stages whose second stages are the pclk_w gate's hold register and the request register, which the mux's own pclk_w registers gate"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocking.u_pclk_mux.halt", "u_clocking.u_pclk_mux.u_sync_halt.q"]
reason = "a stop passes to pclk_n, where it closes the pclk_n gate on its own clock, and returns to pclk_w before a pending request is withdrawn"

# Sample crossing reset seen on pclk_w
[[crossing]]
scheme = "synchroniser"
from = ["u_clocking.u_sample_cross_reset.stage2"]
reason = "cross_hold asks for the sample side's clear until it sees the sample crossing reset asserted through two pclk_w stages"

# Gray counts and pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_block_framing.write_gray", "u_config_fifo.write_gray", "u_config_fifo.read_gray"]
reason = "Gray codes that step by one per clock edge, so a sample taken during a change is the old or the new value"

# Configuration FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_config_fifo.entry"]
reason = "a FIFO word is read only after the synchronized write pointer shows it, it is not written again until the read pointer has passed it, and it is cleared only while the read side is stopped, because the sample crossing reset asserts only with or after the processing clear, which asserts once the clock mux reports both gates closed"

# Resets
[[crossing]]
scheme = "reset"
from = ["prst_n", "srst_n"]
reason = "srst_n is asserted at once in the sample domain, either reset stops the processing root before its domain is cleared, and each is released through a synchronizer in its own domain"

[[crossing]]
scheme = "reset"
from = ["u_clocking.u_sample_reset.stage2"]
reason = "the sample reset enters the root stop through two pclk_w stages, so either reset stops the processing root, and both sides of every crossing are held while either reset is asserted"

[[crossing]]
scheme = "reset"
from = ["u_clocking.process_clear"]
reason = "the clock mux reports both gates closed before the clear asserts, and opens a gate only after it is withdrawn, so it reaches the processing crossing reset synchronizer and the sample crossing reset synchronizer only while the root is stopped, and each releases through two stages of its own clock"

[[crossing]]
scheme = "reset"
from = ["u_clocking.cross_hold"]
reason = "cross_hold asks for the sample side's clear from the first cycle of the processing clear until the sample side is seen in reset, and keeps the beam off meanwhile, entering only the first stages of the sample crossing and beam reset synchronizers"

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

# Release 4.0: the die of the outline derived at 52% starting utilization, which later releases keep to
[[goal]]
figure = "die_area_um2"
max = 7042391
