run,commit,level,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
2026-12-23-first-placement,f4c759e,ttd_channel,6_place,0.806,0.000,,,,1410341,"placed, ideal clocks, slow corner, mode w pclk; 30,530 cells"
2026-12-23-first-placement,f4c759e,ttd_tile,6_place,-0.752,,,,,7285032,"placed on the channel abstract, mode w pclk_w; 24,635 own cells; IFFT W16 multiply"
2026-12-23-tile-fences-cts,a497965,ttd_tile,7_clock_tree,-2.857,,-3.520,,,7035496,"tree inside the fences, before repair; slews 3.4 ns at registers"
2026-12-23-tile-column-gates,a497965,ttd_tile,8_global_route,0.615,0.000,0.101,147337,,7035496,"IFFT gates fenced in the spine; global route failed"
2026-12-23-tile-column-gates,a497965,ttd_tile,final,0.608,0.000,0.103,,0,7020088,"gates fenced by their nets; slack after routing, slow setup and fast hold"
2026-12-23-tile-column-gates,a497965,ttd_channel,final,0.736,0.000,0.135,0,0,1361934,"strip 2882.40 um wide; slow setup and fast hold"
2026-12-23-ifft-twiddle16,3cbebe6,ttd_tile,6_place,1.462,,,,,,"constant W16 multiply and net-fenced column; mode w pclk_w; sclk -2.385 at the cascade SRAM input; 21,798 own cells"
2026-12-23-ifft-twiddle16,3cbebe6,ttd_channel,6_place,0.805,0.000,,,,,"constant W16 multiply; mode w pclk; 28,234 cells"
2026-12-23-port-buffers,a497965,ttd_tile,final,0.462,0.000,0.096,0,0,7020088,"sign-off slack and electrical only: fanout 9 on one clock leaf, 173 ports without buffer"
2026-12-23-port-buffers,a497965,ttd_tile,final,1.375,0.000,0.119,1,0,7020088,"port buffers, SRAM pins on separate leaves, lower route cuts; flow's own slack"
2026-12-23-port-buffers,a497965,ttd_channel,final,0.638,0.000,0.134,0,0,1361934,"port buffers; flow's own slack"
2026-12-23-tile-spine-rows,a497965,ttd_tile,8_global_route,,,,46,,7020088,"8 rows above the SRAMs, port buffers kept"
2026-12-23-tile-spine-rows,a497965,ttd_tile,final,1.617,0.000,0.114,3,0,7062178,"13 rows above the SRAMs; flow's own slack"
2026-12-23-tile-spine-rows,a497965,ttd_channel,final,0.803,0.000,0.131,0,0,1363975,"strip 2886.72 um wide; flow's own slack"
2026-12-23-signoff-layout,a497965,ttd_channel,final,0.883,0.000,0.133,0,0,1363975,"sign-off whole run: FAIL on mutants 83.3% and the missing runs/signoff.csv row; stale pending rows"
2026-12-23-signoff-layout,a497965,ttd_tile,final,1.488,0.000,0.114,3,0,7062178,"sign-off without the bench checks: DRC and LVS clean but inside/ttd_channel open; stale pending rows"
2026-12-23-own-checks,6e33a9f,ttd_tile (flat),final,0.803,0.000,0.114,,,7062178,"make checks: 8 of 8 pass; pclk skew 0.278 ns, insertion 2.914 ns"
2026-12-23-signoff-layout,a497965,ttd_channel,final,0.883,0.000,0.133,0,0,1363975,"sign-off whole run: OPEN, 28 checks passed, mutants 83.3% open in signoff/pending"
2026-12-23-signoff-layout,a497965,ttd_tile,final,1.488,0.000,0.114,3,0,7062178,"sign-off whole run: FAIL only on a stale pending LVS row; levels open on the channel, record open"
2026-12-23-signoff-pass,cf49bbf,ttd_tile,final,1.502,0.000,0.110,13,,7062178,"trial, not kept: placement blockage 28.8 um wide over the spine's north-east corner above the output SRAM"
2026-12-23-signoff-pass,cf49bbf,ttd_tile,final,1.228,0.000,0.120,2,,7062178,"trial, not kept: output SRAM set back 28.8 um from the spine's east end"
2026-12-23-signoff-pass,fc3ab47,ttd_channel,final,0.883,0.000,0.133,0,0,1363975,"sign-off whole run: PASS, 28 checks; mutants 26 of 30 and 17 of 20"
2026-12-23-signoff-pass,6e56ec6,ttd_tile,final,1.488,0.000,0.114,3,0,7062178,"sign-off whole run with --record: PASS, 30 checks"
2026-12-23-signoff-pass,c446ae9,ttd_channel,final,0.883,0.000,0.133,0,0,1363975,"sign-off whole run on the bench that names block 1 after each reset: PASS, 28 checks; mutants 26 of 30 and 18 of 20"
2026-12-23-signoff-pass,c446ae9,ttd_tile,final,1.488,0.000,0.114,3,0,7062178,"sign-off whole run with --record on the same bench: PASS, 30 checks; mutants 28 of 30 and 18 of 20"
2026-12-23-junction-third-attempt,df687dd,ttd_tile,8_global_route,1.230,0.000,0.101,4,,7062178,"trial, not kept: cascade output registers and pins beside the output SRAM"
2026-12-23-junction-third-attempt,df687dd,ttd_tile,8_global_route,0.793,0.000,0.103,9,,7062178,"trial, not kept: configuration registers beside the output SRAM too"
2026-12-23-size-by-unit,c730e22,ttd_channel,synth,,,,,,,"28,232 cells: 4,286 flip-flops, 23,946 combinational; FFT 14,270"
2026-12-23-size-by-unit,c730e22,ttd_tile,synth,,,,,,,"21,792 cells: 4,231 flip-flops, 17,561 combinational; IFFT 18,715"
2026-12-23-clock-root-pulse,8d04afa,ttd_tile,final,,,,,,,"own latency check on RTL, synthesized and routed netlists: root phase 3.750 ns; mutants 21 and 95 give 3.455 ns"
2026-12-23-closure-signoff,f13e551,ttd_channel,final,0.883,0.000,0.133,0,0,1363975,"sign-off whole run with --record: OPEN, 28 passed; mutants 25 of 30 under a tool: row"
2026-12-23-closure-signoff,44a010e,ttd_tile,final,1.488,0.000,0.114,3,0,7062178,"sign-off whole run with --record: OPEN, 28 passed; levels and pulse goal under pending rows"
2026-12-23-handoff-views,6b0a859,ttd_tile,final,1.306,0.000,0.113,3,0,7062178,"flow figures after placing again against the channel views from each corner's SPEF; 7 tracks after the repair's reroute"
2026-12-23-handoff-views,5276e2f,ttd_tile,final,1.152,0.000,0.113,3,0,7062178,"sign-off whole run: FAIL on record only (figures moved), open: levels and pulse goal"
2026-12-23-handoff-views,88c650d,ttd_channel,final,0.665,0.000,0.127,0,0,1363975,"sign-off whole run with --record and the kit's cell Liberty: OPEN, 28 passed; mutants 25 of 30"
2026-12-24-release-1.0,032e70b,ttd_channel,final,0.665,0.000,0.127,0,0,1363975,"release run from a clean checkout, make signoff: OPEN, 28 passed; mutants 25 of 30 under a tool: row"
2026-12-24-release-1.0,032e70b,ttd_tile,final,1.120,0.000,0.107,3,0,7062178,"release run from a clean checkout, make signoff: OPEN, 28 passed; levels and pulse goal under pending rows; own checks 11 of 11"
2026-12-24-spare-cells,d1b3dad,ttd_channel,final,0.842,0.000,0.131,0,0,1363975,"flow's own figures with 340 spare cells in 34 groups; every point within 158 um of a group"
2026-12-24-spare-cells,d1b3dad,ttd_tile,final,1.009,0.000,0.101,3,0,7062178,"flow's own figures with 310 spare cells in 31 groups; overflow 3, also 3 after the repair's reroute"
2026-12-24-scan-capture,b1260b8,ttd_tile,final,3.093,0.000,0.089,,,,"own capture timing, flat tile: hold between the roots +0.149 ns at fast, 0 registers to mask"
2026-12-24-power-corners,cc5db4d,ttd_tile,final,,,,,,,"own power figures, flat tile, sustained window: W typical 270.69, W fast 334.63, N typical 180.59 mW"
2026-12-24-channel-mutant-proofs,695ca88,ttd_channel,final,0.782,0.000,0.129,0,0,1363975,"proofs of mutants 21 and 23 end at the 8-frame limit in all three whole runs with logs; 25 of 30"
2026-12-24-release-1.0.1,695ca88,ttd_channel,final,0.782,0.000,0.129,0,0,1363975,"whole run with --record: OPEN, 28 passed; mutants 25 of 30 under a tool: row"
2026-12-24-release-1.0.1,ae876a2,ttd_tile,final,0.574,0.000,0.093,3,0,7062178,"whole run with --record: OPEN, 29 passed; levels follows the channel; goals pass"
2026-12-24-release-1.1,19e1187,ttd_channel,final,0.782,0.000,0.129,0,0,1363975,"release 1.1 whole run with --record on the release 1.1 bench: OPEN, 28 passed; mutants 25 of 30 and 17 of 20"
2026-12-24-release-1.1,19e1187,ttd_tile,final,0.574,0.000,0.093,3,0,7062178,"release 1.1 whole run with --record, metal-only change: OPEN, 30 passed; frozen passes; 5 spares used, 18 nets rerouted"
2026-12-24-release-1.0.1,f1b5da4,ttd_channel,final,0.782,0.000,0.129,0,0,1363975,"release 1.0.1 from a clean checkout, make signoff: OPEN, 28 passed; record passed; GDS byte for byte the working build's"
2026-12-24-release-1.0.1,f1b5da4,ttd_tile,final,0.574,0.000,0.093,3,0,7062178,"release 1.0.1 from a clean checkout, make signoff and make handoff in 74 min: OPEN, 29 passed; own checks 12 of 12"
2026-12-24-release-1.1,19e1187,ttd_channel,final,0.782,0.000,0.129,0,0,1363975,"release 1.1 from a clean checkout, make signoff: OPEN, 28 passed; record passed; channel GDS byte for byte 1.0.1's"
2026-12-24-release-1.1,19e1187,ttd_tile,final,0.574,0.000,0.093,3,0,7062178,"release 1.1 from a clean checkout, make signoff in 74 min: OPEN, 30 passed incl. frozen; own checks 12 of 12; eco checks pass"
2026-12-24-release-1.1,e1f32e5,ttd_channel,final,0.782,0.000,0.129,0,0,1363975,"release 1.1 from a clean checkout, make signoff: OPEN, 28 passed; record passed"
2026-12-24-release-1.1,e1f32e5,ttd_tile,final,0.574,0.000,0.093,3,0,7062178,"release 1.1 from a clean checkout, make signoff and make handoff in 69 min: OPEN, 30 passed incl. frozen; own checks 12 of 12; eco checks 4 of 4"
2026-12-24-power-breakdown,e1f32e5,ttd_channel,final,,,,,,1363975,"release 1.1 power alone: 52.13 mW W typ (delay lines 14.63), 64.51 W fast, 31.47 N typ"
2026-12-24-power-breakdown,e1f32e5,ttd_tile,final,,,,,,7062178,"release 1.1 power alone, own cells: 46.53 mW W typ (IFFT delay lines 14.76), 57.36 W fast, 29.97 N typ; with channels 255.06, 315.41, 155.86"
2026-12-24-release-2.0,9004cda,ttd_channel,final,0.609,0.000,0.107,0,0,1363975,"banked delay lines, frozen outline; sign-off --only slack,electrical,clocks,power: 41.04 mW W typ, 50.87 W fast, 24.65 N typ"
2026-12-24-release-2.0,9004cda,ttd_tile,final,0.473,0.000,0.089,7,0,7062178,"banked IFFT lines, no buf_1 in slew repair; sign-off --only: own 36.03 mW W typ (200.20 with channels), 247.90 W fast, 121.56 N typ"
2026-12-24-release-2.0,7ae0615,ttd_channel,final,0.609,0.000,0.107,0,0,1363975,"whole run --record: SIGNOFF PASS, 29 passed; mutants 26 of 30 and 17 of 20; power 41.04 mW"
2026-12-24-release-2.0,44164ee,ttd_tile,final,0.473,0.000,0.089,7,0,7062178,"whole run --record: SIGNOFF PASS, 30 passed; levels pass; mutants 28 of 30 and 18 of 20; power 200.20 mW; make checks 13 of 13"
2026-12-24-release-2.0,10962dd,ttd_tile,final,0.473,0.000,0.089,7,0,7062178,"clean checkout: make signoff PASS at both levels, 13 of 13 own checks, handoff; --release PASS at both levels (30 and 31 checks)"
2026-12-24-two-grades,ca5bca9,ttd_channel,final,-0.224,-12.520,0.107,0,0,1363975,"release 2.0 layout timed at the 150 MHz grade (sign-off --only timing): 202 setup and 35 recovery endpoints miss; +0.609 at 7.5 ns"
2026-12-24-two-grades,ca5bca9,ttd_tile,final,-0.360,-1.169,0.089,7,0,7062178,"release 2.0 layout timed at the 150 MHz grade: 7 endpoints into the channels' prst_n miss; channel view minimum period -0.303"
2026-12-24-two-grades,ef5f4c8,ttd_channel,final,0.402,0.000,0.100,0,0,1363975,"150 MHz goals on the specification's periods (tests/cases/grade_150_slow_periods.toml): period_pclk_ns 7.5 and period_sclk_ns 11.25 fail as they must"
2026-12-24-grade-150-paths,e7a38bc,ttd_channel,global_route,0.336,0.000,0.224,0,,1363975,"release 2.0 RTL at 150 MHz, slow-corner estimates: no endpoint under +0.335 ns (flow's estimate)"
2026-12-24-grade-150-paths,6f7e8e7,ttd_tile,global_route,0.323,0.000,0.233,2,,7062178,"release 2.0 RTL at 150 MHz with the SRAM passage and Metal3 0.15: two classes under +0.5 ns (IFFT twiddle +0.331, into prst_n +0.336); overflow 0 before repair, 2 after"
2026-12-24-grade-150-flow,1affd27,ttd_tile,global_route,0.725,0.000,0.181,0,,7062178,"release 3.0 at 150 MHz: no overflow after repair and diodes; sign-off's worst path read +1.490 at global route, +1.002 final, +0.887 sign-off"
2026-12-24-release-3.0,0c01017,ttd_channel,final,1.235,0.000,0.100,0,0,1363975,"whole run --record, specification's grade: SIGNOFF PASS, 28 passed; mutants 27 of 30 and 17 of 20; power 41.42 mW"
2026-12-24-release-3.0,0c01017,ttd_tile,final,1.720,0.000,0.117,0,0,7062178,"whole run --record, specification's grade: SIGNOFF PASS, 30 passed; mutants 28 of 30 and 18 of 20; power 202.20 mW; make checks CHECK_GRADE=133 13 of 13"
2026-12-24-release-3.0,0c01017,ttd_channel,final,0.402,0.000,0.100,0,0,1363975,"whole run --record, 150 MHz grade: SIGNOFF PASS, 29 passed; mutants 27 of 30 and 17 of 20; power 46.43 mW"
2026-12-24-release-3.0,0c01017,ttd_tile,final,0.887,0.000,0.117,0,0,7062178,"whole run --record, 150 MHz grade: SIGNOFF PASS, 30 passed; mutants 28 of 30 and 17 of 20; power 226.67 mW; make checks CHECK_GRADE=150 13 of 13"
2026-12-24-release-3.0,0c01017,ttd_tile,final,0.887,0.000,0.117,0,0,7062178,"clean checkout: make signoff PASS at both levels and both grades (29/30/29/30 passed, record passed), make checks 13 of 13 at each grade, handoff; GDS byte-identical; --release PASS at all four configurations"
2026-12-24-area-release-3.0,0c01017,ttd_channel,final,0.402,0.000,0.100,0,0,1363975,"area table of the release 3.0 build: 516,726 um2 synthesized (scan twins), 52.95% starting utilization, 12,733 um2 to give back for 52%; the layout adds 59,053 um2"
2026-12-24-area-release-3.0,0c01017,ttd_tile,final,0.887,0.000,0.117,0,0,7062178,"area table of the release 3.0 build: 451,467 um2 own cells; spine 48.62% (19,184 um2 to spare), column 53.19% (8,233 um2 to give back); the layout adds 75,560 um2"
2026-12-24-estimate-fit,a6c82f8,ttd_tile,global_route,0.693,0.000,,0,,7062178,"release 3.0 global route database re-estimated with the fitted layer values: configuration path +1.124 ns (platform values +1.490, sign-off +0.887)"
2026-12-24-survivors,0c01017,ttd_tile,rtl,,,,,,,"tile 111 caught at 150 MHz by the held write bench (control draw 18 of 20); tag queue mutants 90, 113, 106 proved under the frame order assumption; unreset 7, 8, 0 undecided (exit 2)"
2026-12-24-bank-counter,,ttd_channel,synth,,,,,,,"one bank counter per transform: FFT and IFFT proved equal to release 3.0 (exit 0, 31 s and 42 s); 5 flip-flops saved in each"
2026-12-24-three-product-multiply,,ttd_channel,final,0.278,0.000,0.115,,,1363975,"three products in the three general complex multiplies: channel 516,726 -> 501,283 um2, tile 451,467 -> 431,616 um2 at synthesis; trial layouts at 150 MHz, flow final +0.278 (channel), +0.762 (tile); latency unchanged"
2026-12-24-release-4.0,4ec300d,ttd_channel,final,1.164,0.000,0.109,0,0,1363068,"whole run --record, specification's grade: SIGNOFF PASS, 29 passed; mutants 27 of 30 and 18 of 20; power 40.50 mW"
2026-12-24-release-4.0,4ec300d,ttd_tile,final,1.430,0.000,0.120,0,0,7042390,"whole run --record, specification's grade: SIGNOFF PASS, 30 passed; mutants 28 of 30 and 17 of 20; power 197.72 mW; make checks CHECK_GRADE=133 14 of 15 (check-handoff fails)"
2026-12-24-release-4.0,4ec300d,ttd_channel,final,0.331,0.000,0.109,0,0,1363068,"whole run --record, 150 MHz grade: SIGNOFF PASS, 29 passed; power 45.40 mW"
2026-12-24-release-4.0,4ec300d,ttd_tile,final,0.597,0.000,0.120,0,0,7042390,"whole run --record, 150 MHz grade: SIGNOFF PASS, 30 passed; power 221.65 mW; make checks CHECK_GRADE=150 14 of 15 (check-handoff fails)"
2026-12-24-release-4.0,4ec300d,ttd_tile,final,0.597,0.000,0.120,0,0,7042390,"clean checkout: make signoff SIGNOFF PASS at both levels and both grades (29/30/29/30 passed, record passed), own checks 14 of 15 at each grade (check-handoff), exit 2 in 6,090 s; make handoff passed; GDS byte-identical; CI passed on a clean clone of cb1d219 in 631 s"
2026-12-25-make-stamps,05c5b65,ttd_channel,synth,,,,,,,"stamps named and written by canonical paths: BUILD=build/, SDC_DIR=constraints/ and absolute BUILD or SDC_DIR no longer redo synthesis; an RTL content change still does, a touch does not"
2026-12-25-make-stamps,05c5b65,ttd_tile,synth,,,,,,,"same sequence as the channel, both levels redone or kept together in every call"
2026-12-25-handoff-readback,e01c512,ttd_tile,final,0.597,0.000,0.120,0,0,7042390,"hand-off read-back in OpenSTA in place of the placement tool: check-handoff PASS at both grades on release 4.0 layouts, largest difference 0.083 ns (tile shift slow hold), was FAIL 0.129 ns (tile W typ setup)"
2026-12-25-bin-sum-hold-buffer,b03fc2e,ttd_tile,final,0.693,0.000,0.123,0,,,"hold repair of misses only at a margin of 0.14 ns: no hold cell on u_bin_sum.sum_i[12]/D; setup +1.526/+0.693, hold +0.123 by signoff --only slack; hold cells 1,833 (1,410); attempts at 0.1 ns (+0.587, hold +0.090), 0.13 ns (+0.626, +0.113) and 0.1/0.14 routed (+0.587, +0.123)"
2026-12-25-unreset-proofs,debef5c,ttd_channel,rtl,,,,,,,"make prove-unreset: reset path (two pclk edges), frame reader (channel 8) and rotator (tile 0) proved equivalent by induction in 13 s, exit 0; make prove-fft-bank-reset (tile 111): counters and stages 2 and 3 proved, stage 1 and the transform undecided at 600 s each, exit 2"
2026-12-25-release-4.0.1,e1d3c17,ttd_channel,final,0.331,0.000,0.109,0,0,1363068,"whole runs --record SIGNOFF PASS 29 at both grades, release bars PASS 30; layout byte-identical to release 4.0"
2026-12-25-release-4.0.1,e1d3c17,ttd_tile,final,0.693,0.000,0.123,0,0,7042390,"whole runs --record SIGNOFF PASS 30 at both grades (setup +1.526/+0.693), release bars PASS 31; own checks 16 of 16 at each grade; clean checkout make signoff exit 0 in 7,019 s, GDS byte-identical, make handoff passed; power 197.74/221.67 mW (4.0: 197.72/221.65)"
2026-12-25-row-header-review,f868e85,ttd_tile,plan,,,,,,,"release 4.1 row header specified (interface, specification, model); review of 25 cases: 8 findings, 2 high (rows over 16 tiles, a tile in srst_n stops the header), all fixed in the interface; model cases unchanged"
2026-12-25-row-header-bench,9545e7e,ttd_tile,rtl,,,,,,,"row header bench: 4 runs pass on the patched RTL in Verilator and the simulator and fail on the release 4.0.1 RTL; changed tile netlist upstream of the patched RTL passes; 17 model unit tests; 13 hand mutants of the changed lines caught, 1 (request register on the sample reset) survives"
2026-12-25-row-header-eco,89d5e80,ttd_tile,eco,0.693,0.000,0.123,0,0,7042390,"2 sg13g2_a21o_1 on fill runs free of other wires, 7 nets routed with every other wire held, 0 router violations; parser setup at w_slow +4.939 -> +4.424 ns; first attempt also moved a clock leaf and two data nets, second found no pin access under held wires"
2026-12-25-row-header-signoff,42e7edf,ttd_tile,final,0.693,0.000,0.123,0,0,7042390,"ttd_tile_row and _150 --record SIGNOFF PASS 31/31 (setup +1.526/+0.693); frozen 2 cells added, 7 nets rerouted, fails on a cell moved one site; power 197.745/221.674 mW (4.0.1: 197.743/221.672); budget figures unchanged"
2026-12-25-release-4.1,42e7edf,ttd_tile,final,0.693,0.000,0.123,0,0,7042390,"release 4.1: --release SIGNOFF PASS 32/32; own checks 18 of 18 at each grade (figures as 4.0.1; output margin 45.462/38.304 ns); check-bad-inputs 30/30 at each grade; CI clean clone 545 s; clean checkout make signoff exit 0 in 9,427 s (channel 29/29, 4.0.1 tile 30/30, 4.1 tile 31/31, own checks 16 and 18), make handoff passed, GDS byte-identical"
2026-12-25-config-reset-faults,0655920,ttd_tile,rtl,,,,,,,"five faults mended in the RTL; reset bench, reset order and clear timing checks fail on the release 4.1 RTL and pass on this RTL; block starts taken from the 3rd sclk edge after a prst_n release and the 5th after srst_n (288 runs); FIFO of 16 entries after a review finding (8 entries drop requests in 21 of 213 reversal runs)"
2026-12-25-clear-timing,24b57b2,ttd_tile,final,0.655,0.000,0.352,0,0,7043432,"first release 4.2 tile: srst_n asserted the processing reset on a running root, clear reaches A_MEN 6.957 ns after the next edge at 150 MHz; root stopped for srst_n too from b723eb6"
2026-12-25-clear-timing,1f8b82e,ttd_tile,final,0.677,0.000,0.349,0,0,7036142,"clear timing passes at both grades, worst +6.405 ns (150 MHz, slow, W, prst_n), srst_n at least +12.558 ns"
2026-12-25-switch-margin,1f8b82e,ttd_tile,rtl,,,,,,,"least output margin 20.43 ns (133) and 18.22 ns (150) in one reversed handover aimed at slot 19-21, under the 20 ns target at 150 MHz; bursts 78.76/69.93 ns, overrun on release 4.1 (-12.51/-20.13 ns); release 4.1 in the aimed reversal 23.15/19.73 ns"
2026-12-25-release-4.2,122b58f,ttd_channel,final,1.164,0.000,0.109,0,0,1363068,"whole run --record, specification's grade: SIGNOFF PASS 29; GDS byte-identical to release 4.0.1; power 40.48 mW"
2026-12-25-release-4.2,122b58f,ttd_tile,final,1.471,0.000,0.124,0,0,7036142,"whole run --record, specification's grade: SIGNOFF PASS 30; power 198.26 mW; mutants 90% and 90%; own checks 23 of 24 (output margin fails)"
2026-12-25-release-4.2,122b58f,ttd_channel,final,0.331,0.000,0.109,0,0,1363068,"whole run --record, 150 MHz grade: SIGNOFF PASS 29; power 45.37 mW"
2026-12-25-release-4.2,122b58f,ttd_tile,final,0.638,0.000,0.124,0,0,7036142,"whole run --record, 150 MHz grade: SIGNOFF PASS 30; power 222.25 mW; budget W fast 275.38, N typ 136.31 mW"
2026-12-26-mux-stop,bc87434,ttd_tile,rtl,,,,,,,"least output margin 41.39 ns (133) and 38.22 ns (150) in one reversed handover aimed at slot 19-21; 691 runs a grade pass, no assertion fires; first version a95731c 33.89/32.66 ns"
2026-12-26-mux-stop,bc87434,ttd_channel,final,1.164,0.000,0.109,0,0,1363068,"whole run --record, specification's grade: SIGNOFF PASS 29; GDS byte-identical to release 4.0.1; power 40.50 mW"
2026-12-26-mux-stop,bc87434,ttd_tile,final,1.518,0.000,0.122,0,0,7037183,"whole run --record, specification's grade: SIGNOFF PASS 30; power 198.80 mW; mutants 90% and 90%; budget W fast 246.32, N typ 121.81 mW"
2026-12-26-mux-stop,bc87434,ttd_channel,final,0.331,0.000,0.109,0,0,1363068,"whole run --record, 150 MHz grade: SIGNOFF PASS 29; power 45.40 mW"
2026-12-26-mux-stop,bc87434,ttd_tile,final,0.685,0.000,0.122,0,0,7037183,"whole run --record, 150 MHz grade: SIGNOFF PASS 30; power 222.86 mW; budget W fast 276.11, N typ 136.77 mW"
2026-12-26-bench-srst-fall,565c6af,ttd_tile,rtl,,,,,,,"locked tile bench taken over: signoff lock passes; --only lock,bench,gatesim PASS at both grades (bench 15/15, gatesim 18/18); reset_s and reset_both seeds 6, 14, 18, 20 in W and N pass on the RTL (16/16 a grade) and the routed netlist (64/64 a grade), all 16 fail on the former bench"
