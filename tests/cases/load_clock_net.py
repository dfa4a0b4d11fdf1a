#!/usr/bin/env python3
"""Copy a SPEF with extra load on the clock net of one register, so that its clock arrives late."""

import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("spef")
    parser.add_argument("output")
    parser.add_argument("--register", default="u_bin_sum.sum_valid")
    parser.add_argument("--add-pf", type=float, default=1.0)
    args = parser.parse_args()

    # Find the clock net of the register
    netlist = Path(args.netlist).read_text()
    match = re.search(r"\\" + re.escape(args.register) + r"\$\S*\s+\([^;]*?\.CLK\(([^)\s]+)\s*\)", netlist)
    if not match:
        raise SystemExit(f"no register {args.register} with a clock pin in {args.netlist}")
    net = match.group(1)

    # Find the net's SPEF name, then load its driver node
    text = Path(args.spef).read_text()
    mapped = re.search(rf"^(\*\d+) {re.escape(net)}$", text, re.M)
    key = mapped.group(1) if mapped else net
    start = text.index(f"*D_NET {key} ")
    end = text.index("*END", start)
    section = text[start:end]
    header, total = re.match(r"(\*D_NET \S+) (\S+)", section).groups()
    cap = re.search(r"^\*CAP\n1 (\S+) (\S+)$", section, re.M)
    loaded = section.replace(f"{header} {total}", f"{header} {float(total) + args.add_pf:g}", 1)
    loaded = loaded.replace(cap.group(0), f"*CAP\n1 {cap.group(1)} {float(cap.group(2)) + args.add_pf:g}", 1)
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text[:start] + loaded + text[end:])
    print(f"added {args.add_pf} pF to {net} ({key}), the clock of {args.register}, in {args.output}")


if __name__ == "__main__":
    main()
