#!/usr/bin/env python3
"""Four-state reset simulation of the tile: no control register unknown after reset."""

import argparse
import re
import sys
from pathlib import Path

from check_common import (CELL_MODELS, CHECKS, GRADE, PERIODS, ROOT, SRAM_MODELS, grade_summary, latest, simulate,
                          verdict)

# Minimum reset length of the specification, which must span three cycles of the slowest clock
RESET_NS = 135.0
SYNCHRONIZER_CYCLES = 3
CHECK_SLOTS = 700
STRIDE = 48

# Control outputs of the tile
OUTPUTS = ["casc_out_valid", "casc_out_pkt", "casc_out_blk"]

# Valid, enable and state registers of the tile, named as in the RTL
TILE_REGISTERS = [
    "u_clocking.root_stop",
    "u_clocking.u_pclk_mux.halt",
    "u_clocking.u_pclk_mux.u_sync_w.q",
    "u_clocking.u_pclk_mux.held_count",
    "u_clocking.u_pclk_mux.select_held",
    "u_clocking.u_pclk_mux.idle_gate",
    "u_clocking.u_pclk_mux.idle_request",
    "u_clocking.u_pclk_mux.u_sync_idle.q",
    "u_clocking.u_pclk_mux.hold_w",
    "u_clocking.u_pclk_mux.request_n",
    "u_clocking.u_pclk_mux.stopped",
    "u_clocking.u_pclk_mux.u_sync_halt.q",
    "u_clocking.u_pclk_mux.u_sync_halted.q",
    "u_clocking.u_pclk_mux.request_seen",
    "u_clocking.u_pclk_mux.closed_n",
    "u_clocking.process_clear",
    "u_clocking.cross_hold",
    "u_clocking.u_sample_cross_sync.q",
    "u_clocking.u_sample_reset.stage2",
    "u_clocking.u_sample_cross_reset.stage2",
    "u_clocking.u_process_cross_reset.stage2",
    "u_clocking.u_beam_reset.stage2",
    "u_block_framing.started",
    "u_block_framing.cross_live",
    "u_block_framing.slot",
    "u_block_framing.blk_start",
    "u_block_framing.writing",
    "u_block_framing.block_tag",
    "u_block_framing.write_count",
    "u_block_framing.write_gray",
    "u_block_framing.frame_start",
    "u_block_framing.frame_tag",
    "u_block_framing.frame_base",
    "u_block_framing.spacing",
    "u_cascade_delay.port_valid",
    "u_cascade_delay.port_pkt",
    "u_cascade_delay.running",
    "u_cascade_delay.write_address",
    "u_cascade_delay.read_address",
    "u_cascade_delay.valid_line",
    "u_cascade_delay.pkt_line",
    "u_cascade_delay.blocks_seen",
    "u_cascade_add.casc_out_valid",
    "u_cascade_add.casc_out_pkt",
    "u_cascade_add.casc_out_blk",
    "u_cascade_add.expect_data",
    "u_packet_parser.expect_data",
    "u_packet_parser.coefficient_pending",
    "u_packet_parser.request_valid",
    "u_config_fifo.write_pointer",
    "u_config_fifo.write_gray",
    "u_config_fifo.read_pointer",
    "u_config_fifo.read_gray",
    "config_ready",
    "u_config.cfg_delay_we",
    "u_config.cfg_page_we",
    "u_config.cfg_coef_we",
    "u_bin_sum.sum_valid",
    "u_bin_sum.sum_first",
    "u_bin_sum.sum_index",
    "u_bin_sum.sum_tag",
    "u_ifft.count",
    "u_ifft.fill",
    "u_ifft.out_valid",
    "u_ifft.out_first",
    "u_ifft.out_index",
    "u_output_buffer.queued_tag[0]",
    "u_output_buffer.queued_tag[1]",
    "u_output_buffer.queue_write",
    "u_output_buffer.queue_read",
    "u_output_buffer.frame_active",
    "u_output_buffer.frame_tag",
    "u_output_buffer.write_enable",
    "u_output_buffer.write_address",
    "u_output_buffer.written_count",
    "u_output_buffer.written_gray",
    "u_output_buffer.reading",
    "u_output_buffer.read_address",
    "u_output_buffer.read_issued",
    "u_output_buffer.beam_on",
]

# Valid, enable and state registers of each element channel
CHANNEL_REGISTERS = [
    "u_process_reset.stage",
    "u_overlap.west_valid",
    "u_overlap.write_active",
    "u_overlap.write_addr",
    "u_reader.before_first_frame",
    "u_reader.clear_overlap",
    "u_reader.read_en",
    "u_reader.read_count",
    "u_reader.read_addr",
    "u_reader.macro_valid",
    "u_reader.macro_first",
    "u_reader.macro_zero",
    "u_reader.data_valid",
    "u_reader.data_first",
    "u_reader.data_zero",
    "u_fft.count",
    "u_fft.fill",
    "u_fft.out_valid",
    "u_fft.out_first",
    "u_fft.out_index",
    "u_tags.entry_valid",
    "u_tags.output_live",
    "u_delay_queue.change_valid",
    "u_delay_queue.entry_valid",
    "u_delay_queue.active",
    "u_page_queue.change_valid",
    "u_page_queue.entry_valid",
    "u_page_queue.active",
    "u_calibration.arrival_valid",
    "u_calibration.held_valid",
    *[f"u_rotator.early_valid[{i}]" for i in range(4)],
    "u_rotator.stage_valid[0]",
    *[f"u_rotator.g_vector[{j}].u_stage.valid_out" for j in range(1, 8)],
    "u_rotator.gain_valid",
    "u_rotator.out_valid",
]
CHANNELS = [f"u_channel{c}" for c in range(4)]

# The output buffer's write count feeds only an assertion, so synthesis removes it
RTL_ONLY = {"u_output_buffer.written_count", "u_output_buffer.written_gray"}

BENCH = """\
// Four-state reset of the tile
`timescale 1ns/1ps

module reset_check_tb;
  localparam real RESET_NS = {reset_ns};
  localparam int CHECK_SLOTS = {check_slots};
  localparam int STRIDE = {stride};
  localparam real PCLK_W_HALF = {pclk_w_half};
  localparam real PCLK_N_HALF = {pclk_n_half};
  localparam real SCLK_HALF = {sclk_half};

  logic pclk_w = 1'b0;
  logic pclk_n = 1'b0;
  logic sclk = 1'b0;
  logic prst_n = 1'b1;
  logic srst_n = 1'b1;
  logic [15:0] elem_i [4];
  logic [15:0] elem_q [4];
  logic [3:0] elem_valid = '0;
  logic [31:0] casc_in_data = '0;
  logic casc_in_valid = 1'b0;
  logic casc_in_blk = 1'b0;
  wire [31:0] casc_out_data;
  wire casc_out_valid;
  wire casc_out_pkt;
  wire casc_out_blk;
  wire [19:0] scan_out;
  bit checking = 1'b0;
  int slot = 0;
  int checks = 0;
  int unknown_total = 0;
  int unknown_registers = 0;
  bit seen [{count}];
  int strobes_out = 0;
  real first_unknown = -1.0;

  ttd_tile dut (
    .elem0_i(elem_i[0]), .elem1_i(elem_i[1]), .elem2_i(elem_i[2]), .elem3_i(elem_i[3]),
    .elem0_q(elem_q[0]), .elem1_q(elem_q[1]), .elem2_q(elem_q[2]), .elem3_q(elem_q[3]),
    .elem0_valid(elem_valid[0]), .elem1_valid(elem_valid[1]),
    .elem2_valid(elem_valid[2]), .elem3_valid(elem_valid[3]),
    .casc_in_data(casc_in_data), .casc_in_valid(casc_in_valid), .casc_in_pkt(1'b0), .casc_in_blk(casc_in_blk),
    .casc_out_data(casc_out_data), .casc_out_valid(casc_out_valid), .casc_out_pkt(casc_out_pkt),
    .casc_out_blk(casc_out_blk),
    .pclk_w(pclk_w), .pclk_n(pclk_n), .sclk(sclk), .tck(1'b0), .mode_sel(1'b0),
    .prst_n(prst_n), .srst_n(srst_n), .test_mode(1'b0), .scan_en(1'b0),
    .scan_in(20'd0), .scan_out(scan_out)
  );

  // Run the clocks of mode W at the grade's periods and unrelated phases
  initial begin
    $display("[%9.1f ns] clocks: pclk_w %0.4f ns, pclk_n %0.4f ns, sclk %0.4f ns", $realtime,
             2.0 * PCLK_W_HALF, 2.0 * PCLK_N_HALF, 2.0 * SCLK_HALF);
    #1.3;
    forever #(PCLK_W_HALF) pclk_w = ~pclk_w;
  end

  initial begin
    #2.9;
    forever #(PCLK_N_HALF) pclk_n = ~pclk_n;
  end

  initial begin
    #0.7;
    forever #(SCLK_HALF) sclk = ~sclk;
  end

  // Drive traffic on the falling sample edge, with a block strobe every 48 slots
  always @(negedge sclk) begin
    for (int c = 0; c < 4; c++) begin
      elem_i[c] <= 16'($urandom);
      elem_q[c] <= 16'($urandom);
    end
    elem_valid <= 4'($urandom);
    casc_in_data <= $urandom;
    casc_in_valid <= 1'($urandom);
    casc_in_blk <= checking && slot >= 20 && (slot - 20) % STRIDE == 0;
  end

  function automatic void look(int index, string name, bit unknown);
    if (!unknown) return;
    unknown_total++;
    if (first_unknown < 0.0) first_unknown = $realtime;
    if (!seen[index]) begin
      seen[index] = 1'b1;
      unknown_registers++;
      $display("RESET unknown from %0.1f ns: %s", $realtime, name);
    end
  endfunction

  task automatic look_all();
    checks++;
{looks}
  endtask

  // Count the block strobes that leave the tile
  always @(posedge sclk) if (checking && casc_out_blk === 1'b1 && casc_out_valid === 1'b1) strobes_out++;

  // Look at every register after each falling clock edge
  always @(negedge sclk) if (checking) look_all();
  always @(negedge pclk_w) if (checking) look_all();

  initial begin
    for (int c = 0; c < 4; c++) begin
      elem_i[c] = '0;
      elem_q[c] = '0;
    end

    // Assert both resets together for the minimum length, then release them
    #100.3;
    $display("[%9.1f ns] both resets asserted for %0.1f ns", $realtime, RESET_NS);
    prst_n = 1'b0;
    srst_n = 1'b0;
    #(RESET_NS);
    prst_n = 1'b1;
    srst_n = 1'b1;
    $display("[%9.1f ns] resets released", $realtime);

    // Look from the first sample edge on, through the start of framing and beyond the latency
    @(posedge sclk);
    checking = 1'b1;
    for (slot = 0; slot < CHECK_SLOTS; slot++) begin
      @(posedge sclk);
      if (slot % 100 == 0) $display("[%9.1f ns] slot %0d of %0d, %0d unknown so far", $realtime, slot, CHECK_SLOTS,
                                    unknown_total);
    end
    checking = 1'b0;
    $display("RESET %0d registers and outputs looked at %0d times", {count}, checks);
    $display("RESET %0d block strobes left the tile", strobes_out);
    if (unknown_total == 0) $display("RESET PASS");
    else $display("RESET FAIL: %0d registers or outputs unknown after reset, %0d values in all",
                  unknown_registers, unknown_total);
    $finish;
  end

endmodule
"""


def rtl_looks():
    """Expressions of the RTL registers, by hierarchical name."""
    looks = [(name, name) for name in OUTPUTS]
    looks += [(name, f"dut.{name}") for name in TILE_REGISTERS]
    for channel in CHANNELS:
        looks += [(f"{channel}.{name}", f"dut.{channel}.{name}") for name in CHANNEL_REGISTERS]
    return looks, []


def flops(netlist):
    """Flip-flop instance names of a netlist, unescaped.

    Synthesis writes a name such as config_ready$_DFF_PP1_ without the escape that the router adds.
    """
    names = []
    with open(netlist) as text:
        for line in text:
            match = re.match(r"\s*sg13g2_s?dfr\w+\s+\\?(\S+)\s", line)
            if match:
                names.append(match.group(1))
    return names


def match_flops(register, names):
    pattern = re.compile(re.escape(register) + r"(\[\d+\])*\$")
    return [name for name in names if pattern.match(name)]


def netlist_looks(tile, channel):
    """Expressions of the Q pins of the flip-flops that implement each register."""
    looks = [(name, name) for name in OUTPUTS]
    missing = []
    tile_flops = flops(tile)
    channel_flops = flops(channel)
    for register in TILE_REGISTERS:
        if register in RTL_ONLY:
            continue
        found = match_flops(register, tile_flops)
        if not found:
            missing.append(register)
        looks += [(name, f"dut.\\{name} .Q") for name in found]
    for register in CHANNEL_REGISTERS:
        found = match_flops(register, channel_flops)
        if not found:
            missing.append(f"u_channel*.{register}")
        for channel_name in CHANNELS:
            looks += [(f"{channel_name}.{name}", f"dut.{channel_name}.\\{name} .Q") for name in found]
    return looks, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", choices=["rtl", "netlist"])
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the RTL")
    parser.add_argument("--netlist", help="tile netlist, by default the latest stage")
    parser.add_argument("--channel-netlist", help="channel netlist, by default the latest stage")
    parser.add_argument("--work", help="folder of the bench and log")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    failures = []
    if args.view == "rtl":
        files = sorted(Path(args.rtl).glob("*.sv"))
        if not files:
            verdict("reset", [f"no RTL in {args.rtl}"])
        print(f"four-state reset of the tile RTL in {args.rtl} ({len(files)} files)")
        looks, missing = rtl_looks()
        options = files
    else:
        tile = Path(args.netlist) if args.netlist else latest("ttd_tile", "v")
        channel = Path(args.channel_netlist) if args.channel_netlist else latest("ttd_channel", "v")
        if tile is None or channel is None:
            verdict("reset", ["no tile or channel netlist"])
        print(f"four-state reset of the tile netlist {tile} with the channel netlist {channel}")
        looks, missing = netlist_looks(tile, channel)
        options = ["--gates", tile, channel]
        for register in missing:
            failures.append(f"no flip-flop of {register} in the netlist")
    print(f"{len(looks)} registers and outputs, {RESET_NS} ns of reset, {CHECK_SLOTS} slots looked at")

    # Show the bench clocks and the reset length in cycles of every clock of the grade
    print(grade_summary())
    print(f"bench clocks of mode W: pclk_w {PERIODS['pclk_w']:g} ns, pclk_n {PERIODS['pclk_n']:g} ns, "
          f"sclk {PERIODS['sclk_w']:g} ns")
    print("reset of " + ", ".join(f"{RESET_NS / period:.1f} cycles of {name}" for name, period in PERIODS.items()))
    slowest = max(PERIODS, key=PERIODS.get)
    if RESET_NS < SYNCHRONIZER_CYCLES * PERIODS[slowest]:
        verdict(f"reset of the tile {args.view}",
                [f"a reset of {RESET_NS:g} ns is under {SYNCHRONIZER_CYCLES} cycles of {slowest} "
                 f"({PERIODS[slowest]:g} ns) at grade {GRADE}"])

    work = Path(args.work) if args.work else CHECKS / f"reset_{args.view}"
    work.mkdir(parents=True, exist_ok=True)
    bench = work / "reset_check_tb.sv"
    text = "\n".join(f'    look({index}, "{name}", $isunknown({expression}));'
                     for index, (name, expression) in enumerate(looks))
    bench.write_text(BENCH.format(reset_ns=RESET_NS, check_slots=CHECK_SLOTS, stride=STRIDE,
                                  pclk_w_half=PERIODS["pclk_w"] / 2, pclk_n_half=PERIODS["pclk_n"] / 2,
                                  sclk_half=PERIODS["sclk_w"] / 2, looks=text, count=len(looks)))

    code, lines = simulate(["--top", "reset_check_tb", bench, *options, *CELL_MODELS, *SRAM_MODELS],
                           work / "reset_check.log", args.timeout)
    unknown = [line[6:] for line in lines if line.startswith("RESET unknown")]
    failures += unknown[:20]
    if len(unknown) > 20:
        failures.append(f"and {len(unknown) - 20} more registers unknown")
    failures += [line[12:] for line in lines if line.startswith("RESET FAIL: ")]
    strobes = [int(m.group(1)) for m in (re.match(r"RESET (\d+) block strobes", line) for line in lines) if m]
    if not strobes or strobes[0] == 0:
        failures.append("no block strobe left the tile, so the traffic did not pass")
    if "RESET PASS" not in lines and not failures:
        failures.append("the simulation printed no RESET PASS")
    if code != 0:
        failures.append(f"the simulator exited with {code}, see {work / 'reset_check.log'}")
    verdict(f"reset of the tile {args.view}", failures)


if __name__ == "__main__":
    sys.exit(main())
