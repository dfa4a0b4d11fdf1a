#!/usr/bin/env python3
# Power by unit and by cell class
import argparse
import json
import os
import re
import sys

PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
OTHER_SEQUENTIAL = re.compile(r"^sg13g2_(df|dl|sdl)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
MACRO = re.compile(r"^(RM_IHPSG13|ttd_channel)")
TREE_BUFFER = re.compile(r"^(clkbuf|clkload|clkinv|cts)")
DELAY_LINE = re.compile(r"\.u_stage\d\.(g_shift\.|g_banked\.g_bank\\?\[\d+\\?\]\.)?delay_(re|im)\[")
BANK_GATE = re.compile(r"\.u_stage\d\.g_banked\.g_bank\\?\[\d+\\?\]\.u_clock_gate")

CLASSES = ["scan flip-flops", "other flip-flops and latches", "clock gates", "clock tree buffers",
           "combinational cells", "SRAMs", "channel partitions", "physical cells"]


# Name the class of one instance
def cell_class(instance, cell):
    if PHYSICAL.match(cell):
        return "physical cells"
    if MACRO.match(cell):
        return "channel partitions" if cell.startswith("ttd_channel") else "SRAMs"
    if SCAN_FLOP.match(cell):
        return "scan flip-flops"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if OTHER_SEQUENTIAL.match(cell):
        return "other flip-flops and latches"
    if TREE_BUFFER.match(instance):
        return "clock tree buffers"
    return "combinational cells"


# Name the unit of one instance from its first level of hierarchy
def unit_of(instance, depth):
    parts = instance.split(".")
    units = [part for part in parts[:-1] if part.startswith("u_")]
    if not units:
        return "(top level: tree, repair, ports, spares)"
    return ".".join(units[:depth])


def read_instances(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            sys.exit("FAIL  %s: header %s, expected %s" % (path, header, expected))
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit("FAIL  %s line %d: cannot parse %r" % (path, number, line[:80]))
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                sys.exit("FAIL  %s line %d: cannot parse %r" % (path, number, line[:80]))
            rows.append((fields[0], fields[1], values))
    if not rows:
        sys.exit("FAIL  %s: no instances" % path)
    return rows


def table(title, header, body):
    widths = [max(len(str(row[i])) for row in [header] + body) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(cell).ljust(widths[i]) for i, cell in enumerate(header)).rstrip(), rule]
    for row in body:
        lines.append("  ".join(str(cell).ljust(widths[i]) for i, cell in enumerate(row)).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Break a sign-off power report down by unit and cell class.")
    parser.add_argument("run", help="sign-off output folder with report.json and power/instances.tsv")
    parser.add_argument("--depth", type=int, default=1, help="levels of hierarchy that name a unit")
    parser.add_argument("--label", default=None)
    args = parser.parse_args()

    report_path = os.path.join(args.run, "report.json")
    tsv_path = os.path.join(args.run, "power", "instances.tsv")
    for path in (report_path, tsv_path):
        if not os.path.isfile(path):
            sys.exit("FAIL  %s is missing" % path)
    with open(report_path) as handle:
        figures = json.load(handle).get("figures", {})
    names = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
             "internal_power_mw", "switching_power_mw", "leakage_power_mw"]
    missing = [name for name in names if name not in figures]
    if missing:
        sys.exit("FAIL  %s has no %s" % (report_path, ", ".join(missing)))

    # Sum each instance into its unit and class
    print("reading %s" % tsv_path, file=sys.stderr)
    rows = read_instances(tsv_path)
    total = sum(values[3] for _, _, values in rows) * 1e3
    by_class = {name: [0, 0.0] for name in CLASSES}
    by_unit = {}
    delay_line = [0, 0.0]
    bank_gates = [0, 0.0]
    for instance, cell, values in rows:
        milliwatts = values[3] * 1e3
        kind = cell_class(instance, cell)
        by_class[kind][0] += 1
        by_class[kind][1] += milliwatts
        unit = unit_of(instance, args.depth)
        entry = by_unit.setdefault(unit, dict({name: 0.0 for name in CLASSES + ["total"]}, count=0))
        entry[kind] += milliwatts
        entry["total"] += milliwatts
        entry["count"] += 1
        if kind == "scan flip-flops" and DELAY_LINE.search(instance):
            delay_line[0] += 1
            delay_line[1] += milliwatts
        if kind == "clock gates" and BANK_GATE.search(instance):
            bank_gates[0] += 1
            bank_gates[1] += milliwatts

    label = args.label or os.path.basename(os.path.normpath(args.run))
    if abs(total - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        sys.exit("FAIL  %s: instances add up to %.3f mW, the report gives %.3f mW" % (label, total, figures["power_mw"]))

    body = [[name, count, "%.2f" % milliwatts, "%.1f%%" % (100.0 * milliwatts / total)]
            for name, (count, milliwatts) in by_class.items() if count]
    body.append(["FFT delay-line flip-flops (of the scan flip-flops)", delay_line[0], "%.2f" % delay_line[1],
                 "%.1f%%" % (100.0 * delay_line[1] / total)])
    if bank_gates[0]:
        body.append(["delay-line bank clock gates (of the clock gates)", bank_gates[0], "%.2f" % bank_gates[1],
                     "%.1f%%" % (100.0 * bank_gates[1] / total)])
    print(table("%s by cell class, %.2f mW" % (label, total), ["Class", "Cells", "mW", "Share"], body))

    short = ["scan flip-flops", "clock gates", "clock tree buffers", "combinational cells", "SRAMs", "channel partitions"]
    shown = [name for name in short if any(entry[name] for entry in by_unit.values())]
    body = []
    for unit, entry in sorted(by_unit.items(), key=lambda item: -item[1]["total"]):
        if entry["total"] < 0.005 * total:
            continue
        body.append([unit, entry["count"], "%.2f" % entry["total"]] + ["%.2f" % entry[name] for name in shown])
    print(table("%s by unit, units of 0.5%% or more" % label, ["Unit", "Cells", "mW"] + shown, body))

    body = [[name, "%.2f" % figures[name]] for name in names]
    print(table("%s, the sign-off figures" % label, ["Figure", "mW"], body))
    return 0


if __name__ == "__main__":
    sys.exit(main())
