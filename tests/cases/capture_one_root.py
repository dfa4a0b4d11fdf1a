#!/usr/bin/env python3
"""Copy the capture constraints with tck created on the processing root alone."""

import argparse
from pathlib import Path

PORT_CLOCK = "create_clock -name tck -period 40.0 [get_ports tck]"
ROOT_CLOCK = "create_clock -name tck -period 40.0 [get_pins u_clocking.u_pclk_test_mux.u_mux/X]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc")
    parser.add_argument("output")
    args = parser.parse_args()

    # Move the clock from the port to the processing test mux
    text = Path(args.sdc).read_text()
    if text.count(PORT_CLOCK) != 1:
        raise SystemExit(f"{args.sdc} has no single line '{PORT_CLOCK}'")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text.replace(PORT_CLOCK, ROOT_CLOCK))
    print(f"wrote {args.output} with tck on the processing root alone")


if __name__ == "__main__":
    main()
