"""Constraints of one mode for the hand-off"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("written", type=Path, help="constraints as the router's timer wrote them on the built tree")
    parser.add_argument("level")
    parser.add_argument("mode")
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    # Drop the header of the writing tool and its list of libraries
    lines = args.written.read_text().splitlines()
    body = [line for line in lines if not re.match(r"#\s*(generated-by|libraries):", line)]

    # Name the driving cell without its library
    # A session with several libraries writes the slow library's name into every driver line, and
    # another corner's session has no library of that name, so the cell is left to the corner's own.
    for number, line in enumerate(body):
        if line.startswith("set_driving_cell"):
            body[number] = re.sub(r" -library \S+", "", line)
    drivers = sum(1 for line in body if line.startswith("set_driving_cell"))
    if drivers == 0:
        sys.exit(f"handoff_sdc: {args.written} has no driver line")
    if any("-library" in line for line in body):
        sys.exit(f"handoff_sdc: {args.written} names a library outside the driver lines")

    header = [f"# Constraints of {args.level} in mode {args.mode}, as timed on the routed clock tree",
              "# Reference pins are the port registers nearest the mean clock arrival, and clocks are propagated."]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(header + body) + "\n")
    print(f"handoff_sdc: wrote {args.output}, {drivers} driver lines without a library")


if __name__ == "__main__":
    main()
