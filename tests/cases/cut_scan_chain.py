#!/usr/bin/env python3
"""Copy a stitched netlist with one scan chain cut in the middle."""

import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains", help="the flow's chain list of the netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=2)
    args = parser.parse_args()

    # Pick the middle flip-flop of the chain
    members = {}
    current = None
    for line in Path(args.chains).read_text().splitlines():
        match = re.match(r"chain (\d+) ", line)
        if match:
            current = int(match.group(1))
            members[current] = []
        elif line.strip() and current is not None:
            members[current].append(line.strip().replace("\\", ""))
    victim = members[args.chain][len(members[args.chain]) // 2]
    print(f"cutting chain {args.chain} at {victim}")

    # Tie its scan input low
    text = Path(args.netlist).read_text()
    start = text.index(f" \\{victim}  (")
    end = text.index(");", start)
    cell = text[start:end]
    cut = re.sub(r"\.SCD\([^()]*\)", ".SCD(1'b0)", cell, count=1)
    if cut == cell:
        raise SystemExit(f"{victim} has no SCD connection")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text[:start] + cut + text[end:])
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
