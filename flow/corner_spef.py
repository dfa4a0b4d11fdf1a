"""Parasitics of a routed level at one extraction corner."""

import argparse
import sys
from pathlib import Path

# The kit's reference extraction rules are nominal. Its other rule sets spread capacitance
# by about 12% either way, so the slow corner takes the maximum and the fast corner the
# minimum, as the sign-off timing does.
CAPACITANCE_SCALE = {"slow": 1.12, "typ": 1.0, "fast": 0.88}
NOMINAL_UNIT = "*C_UNIT 1 PF"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("nominal", type=Path)
    parser.add_argument("corner", choices=sorted(CAPACITANCE_SCALE))
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    # Scale the capacitance unit of the header
    text = args.nominal.read_text()
    header = text[:text.find("*D_NET")]
    if "*D_NET" not in text or header.count(NOMINAL_UNIT) != 1:
        sys.exit(f"corner_spef: {args.nominal} has no routed net or no '{NOMINAL_UNIT}' header line")
    scale = CAPACITANCE_SCALE[args.corner]
    text = text.replace(NOMINAL_UNIT, f"*C_UNIT {scale:g} PF", 1)

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"corner_spef: wrote {args.output}, capacitance x {scale:g} at the {args.corner} corner")


if __name__ == "__main__":
    main()
