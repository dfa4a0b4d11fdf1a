#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist."""

import argparse
import sys
from pathlib import Path

from check_common import (CELL_MODELS, CHECKS, SRAM_MODELS, chain_lengths, count_cells, latest,
                          module_ports, simulate, verdict)

EXTRA_BITS = 64

# Port values in scan shift, the clock roots on tck
SHIFT_VALUES = {
    "ttd_channel": {"pclk": "tck", "sclk": "tck", "test_mode": "1'b1", "scan_en": "1'b1", "srst_n": "1'b1",
                    "prst_n": "1'b1"},
    "ttd_tile": {"tck": "tck", "test_mode": "1'b1", "scan_en": "1'b1", "srst_n": "1'b1", "prst_n": "1'b1"},
}

BENCH = """\
// Scan shift of {level}
`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = {chains};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam int SHIFTS = {shifts};

  logic tck = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  bit pattern [CHAINS][SHIFTS];
  int first_known [CHAINS];
  int intact [CHAINS];
  int wrong [CHAINS];
  int failed = 0;

  {level} dut (
{connections}
  );

  initial begin
    // Draw one pattern a chain
    for (int c = 0; c < CHAINS; c++) begin
      first_known[c] = -1;
      intact[c] = 0;
      wrong[c] = 0;
      for (int k = 0; k < SHIFTS; k++) pattern[c][k] = bit'($urandom_range(0, 1));
    end

    // Let the clock gate latches open with tck low
    #100;

    // Shift, then look at each output after the falling edge
    for (int edges = 1; edges <= SHIFTS; edges++) begin
      for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern[c][edges - 1];
      #20 tck = 1'b1;
      #20 tck = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        if (first_known[c] < 0 && !$isunknown(scan_out[c])) first_known[c] = edges;
        if (edges >= LENGTH[c]) begin
          if (scan_out[c] === pattern[c][edges - LENGTH[c]]) intact[c]++;
          else wrong[c]++;
        end
      end
      if (edges % 500 == 0) $display("[%9.1f ns] %0d of %0d shifts", $realtime, edges, SHIFTS);
    end

    // Judge each chain
    for (int c = 0; c < CHAINS; c++) begin
      if (first_known[c] == LENGTH[c] && wrong[c] == 0) begin
        $display("SCAN chain %0d ok: %0d flip-flops, first bit out at shift %0d, %0d bits intact",
                 c, LENGTH[c], first_known[c], intact[c]);
      end else begin
        failed++;
        $display("SCAN chain %0d broken: %0d flip-flops, first known bit out at shift %0d, %0d bits intact, %0d wrong",
                 c, LENGTH[c], first_known[c], intact[c], wrong[c]);
      end
    end
    if (failed == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d chains", failed);
    $finish;
  end

endmodule
"""


def connections(ports, values, chains):
    lines = []
    for name, (direction, width) in ports.items():
        if name == "scan_in":
            value = f"scan_in[{chains - 1}:0]"
        elif name == "scan_out":
            value = f"scan_out[{chains - 1}:0]"
        elif direction == "output":
            value = ""
        else:
            value = values.get(name, f"{width}'d0")
        lines.append(f"    .{name}({value})")
    return ",\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(SHIFT_VALUES))
    parser.add_argument("netlist", nargs="?", help="stitched netlist, by default the latest stage")
    parser.add_argument("--chains", help="chain list, by default scan_chains.txt beside the netlist")
    parser.add_argument("--channel-netlist", help="channel netlist linked into the tile")
    parser.add_argument("--channel-chains", help="chain list of the channel")
    parser.add_argument("--work", help="folder of the bench and log")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    failures = []
    netlist = Path(args.netlist) if args.netlist else latest(args.level, "v")
    if netlist is None or not netlist.exists():
        verdict("scan shift", [f"no stitched netlist of {args.level}"])
    chains_file = Path(args.chains) if args.chains else netlist.parent / "scan_chains.txt"
    print(f"scan shift of {args.level}: {netlist}, chains from {chains_file}")
    lengths = chain_lengths(chains_file)
    flops = count_cells(netlist, r"sg13g2_sdf\w+")
    print(f"{len(lengths)} chains of {lengths}, {flops} scan flip-flops in the netlist")
    if len(lengths) != 4:
        failures.append(f"{chains_file} lists {len(lengths)} chains, planned 4")
    if sum(lengths) != flops:
        failures.append(f"the chains hold {sum(lengths)} flip-flops and the netlist {flops} scan flip-flops")
    files = [netlist]

    # Link the channel and extend the chains through it
    if args.level == "ttd_tile":
        channel = Path(args.channel_netlist) if args.channel_netlist else latest("ttd_channel", "v")
        if channel is None or not channel.exists():
            verdict("scan shift", ["no stitched channel netlist"])
        channel_chains = Path(args.channel_chains) if args.channel_chains else channel.parent / "scan_chains.txt"
        channel_lengths = chain_lengths(channel_chains)
        channel_flops = count_cells(channel, r"sg13g2_sdf\w+")
        print(f"channel {channel}: chains of {channel_lengths}, {channel_flops} scan flip-flops")
        if sum(channel_lengths) != channel_flops:
            failures.append(f"the channel chains hold {sum(channel_lengths)} flip-flops "
                            f"and its netlist {channel_flops} scan flip-flops")
        lengths = lengths + channel_lengths * 4
        files.append(channel)

    ports = module_ports(netlist)
    chains = ports.get("scan_in", ("input", 0))[1]
    if chains != len(lengths):
        verdict("scan shift", [f"{netlist} has {chains} scan inputs for {len(lengths)} chains"])
    work = Path(args.work) if args.work else CHECKS / f"scan_{args.level}"
    work.mkdir(parents=True, exist_ok=True)
    bench = work / "scan_shift_tb.sv"
    bench.write_text(BENCH.format(
        level=args.level, chains=chains, lengths=", ".join(map(str, lengths)),
        shifts=max(lengths) + EXTRA_BITS,
        connections=connections(ports, SHIFT_VALUES[args.level], chains)))
    print(f"shifting {max(lengths) + EXTRA_BITS} bits through {chains} chains")

    code, lines = simulate(["--top", "scan_shift_tb", "--gates", bench, *files, *CELL_MODELS, *SRAM_MODELS],
                           work / "scan_shift.log", args.timeout)
    chain_results = [line for line in lines if line.startswith("SCAN chain")]
    failures += [line[5:] for line in chain_results if "broken" in line]
    if len(chain_results) != chains:
        failures.append(f"the simulation judged {len(chain_results)} of {chains} chains")
    if "SCAN PASS" not in lines and not failures:
        failures.append("the simulation printed no SCAN PASS")
    if code != 0:
        failures.append(f"the simulator exited with {code}, see {work / 'scan_shift.log'}")
    verdict(f"scan shift of {args.level}", failures)


if __name__ == "__main__":
    sys.exit(main())
