#!/usr/bin/env python3
"""Cells of the synthesized levels by unit."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
from floorplan_size import kit_paths  # noqa: E402

# Cell estimates of the requirements, section Function
LEVELS = {
    "ttd_channel": {"noun": "channel", "estimate": 17000},
    "ttd_tile": {"noun": "tile", "estimate": 15000},
}
UNATTRIBUTED = "unattributed"
LARGE_PART = 1000

NAME = r"\\\S+\s|[A-Za-z_][\w$]*"
DECLARATION = re.compile(rf"\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?({NAME})\s*;\s*")
INSTANCE = re.compile(rf"\s*([A-Za-z_]\w*)\s+({NAME})\s*\(\s*")
PIN = re.compile(r"\s*\.(\w+)\s*\((.*)\)\s*,?\s*")
TERM = re.compile(r"\s*(?:(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[(\d+)\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+)\s*(?:,|$)")
HEADER = re.compile(rf"module\s+(\w+)\s*\(\s*(?:(?:{NAME})\s*,\s*)*(?:{NAME})?\s*\)\s*;\s*")


class SizeError(Exception):
    pass


def read_liberty(path):
    """Pin directions and storage kind of every cell of a Liberty file."""
    cells = {}
    cell = None
    pin = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if match:
            cell = cells.setdefault(match.group(1), {"pins": {}, "flop": False})
            pin = None
            continue
        if cell is None:
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
        if match and pin:
            cell["pins"][pin] = match.group(1)
        elif re.match(r"\s*(ff|latch)\s*\(", line):
            cell["flop"] = True
    return cells


def read_lef_pins(path, macro):
    """Pin directions of one macro of a LEF file, with bus bits merged."""
    text = Path(path).read_text()
    block = text[text.index(f"MACRO {macro}"):]
    block = block[:block.index(f"END {macro}")]
    pins = {}
    for name, direction in re.findall(r"PIN\s+(\S+?)(?:\[\d+\])?\s.*?DIRECTION\s+(\w+)", block, re.S):
        pins[name] = direction.lower()
    return pins


def plain(name):
    return name.strip().lstrip("\\")


def parse_terms(text, vectors, where):
    """Bit nets of one pin connection, constants left out."""
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        text = text[1:-1]
    nets = []
    position = 0
    while position < len(text.rstrip()):
        match = TERM.match(text, position)
        if not match or match.end() == position:
            raise SizeError(f"{where}: cannot parse connection '{text}'")
        position = match.end()
        if match.group(1) is None:
            continue
        name = plain(match.group(1))
        if match.group(2) is not None:
            nets.append(f"{name}[{match.group(2)}]")
        elif name in vectors:
            high, low = vectors[name]
            step = -1 if high >= low else 1
            nets.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        else:
            nets.append(name)
    return nets


def read_netlist(path):
    """Ports and instances of a flat structural netlist, failing on any line it does not know."""
    module = None
    header = None
    ports = {}
    vectors = {}
    instances = []
    current = None
    ended = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            where = f"{path} line {number}"
            stripped = line.strip()
            if ended and stripped:
                raise SizeError(f"{where}: text after endmodule")
            if not stripped or re.fullmatch(r"/\*.*\*/|//.*", stripped):
                continue

            # Module header, possibly over several lines
            if header is not None or stripped.startswith("module "):
                header = (header or "") + " " + stripped
                if header.rstrip().endswith(";"):
                    match = HEADER.fullmatch(header.strip())
                    if not match or module is not None:
                        raise SizeError(f"{where}: cannot parse module header")
                    module = match.group(1)
                    header = None
                continue
            if module is None:
                raise SizeError(f"{where}: cannot parse line before the module header")

            # Pins of the open instance
            if current is not None:
                if re.fullmatch(r"\);", stripped):
                    instances.append(current)
                    current = None
                    continue
                match = PIN.fullmatch(line.rstrip("\n"))
                if not match:
                    raise SizeError(f"{where}: cannot parse pin line")
                pin = match.group(1)
                if pin in current["pins"]:
                    raise SizeError(f"{where}: pin {pin} given twice")
                current["pins"][pin] = parse_terms(match.group(2), vectors, where)
                continue

            match = DECLARATION.fullmatch(line.rstrip("\n"))
            if match:
                kind, high, low, name = match.groups()
                name = plain(name)
                if high is not None:
                    vectors[name] = (int(high), int(low))
                if kind != "wire":
                    ports[name] = kind
                continue
            match = INSTANCE.fullmatch(line.rstrip("\n"))
            if match and match.group(1) not in ("module", "endmodule", "assign"):
                current = {"master": match.group(1), "name": plain(match.group(2)), "pins": {}}
                continue
            if stripped == "endmodule":
                ended = True
                continue
            raise SizeError(f"{where}: cannot parse line '{stripped[:60]}'")
    if module is None or not ended or current is not None or header is not None:
        raise SizeError(f"{path}: netlist ends before endmodule")
    return {"module": module, "ports": ports, "vectors": vectors, "instances": instances}


def read_cell_report(path):
    """Cell counts of the synthesis cell report: the total line and one count per master."""
    total = None
    counts = {}
    for line in Path(path).read_text().splitlines():
        match = re.fullmatch(r"\s*(\d+)\s+[\d.]+\s+cells\s*", line)
        if match:
            total = int(match.group(1))
            continue
        match = re.fullmatch(r"\s*(\d+)\s+[\d.]+\s+([A-Za-z_]\w*)\s*", line)
        if match:
            counts[match.group(2)] = int(match.group(1))
    if total is None or not counts:
        raise SizeError(f"{path}: no cell counts found")
    if sum(counts.values()) != total:
        raise SizeError(f"{path}: the masters add up to {sum(counts.values())}, not to the {total} cells stated")
    return counts


def owner(name):
    return name.rsplit(".", 1)[0] if "." in name else ""


def is_named(name):
    return not re.fullmatch(r"_\d+_", name)


def directions(instance, liberty, macros):
    master = instance["master"]
    pins = liberty[master]["pins"] if master in liberty else macros.get(master)
    if pins is None:
        raise SizeError(f"instance {instance['name']}: unknown master {master}, "
                        "which needs its own netlist if it is a partition")
    result = {}
    for pin in instance["pins"]:
        direction = pins.get(pin)
        if direction not in ("input", "output"):
            raise SizeError(f"instance {instance['name']}: pin {pin} of {master} has no known direction")
        result[pin] = direction
    return result


def attribute(netlist, liberty, macros, partitions):
    """Module instance of every cell.

    Named cells and SRAMs belong to the instance in their name. An unnamed gate joins the
    instance of the nearest named cell in its fan-out, counted in gates, and else that of
    the nearest one in its fan-in. Ports and partitions end both searches."""
    instances = netlist["instances"]
    driver = {}
    loads = defaultdict(list)
    inputs = []
    outputs = []
    for index, instance in enumerate(instances):
        pin_directions = directions(instance, liberty, macros)
        ins, outs = [], []
        for pin, nets in instance["pins"].items():
            if pin_directions[pin] == "output":
                outs.extend(nets)
                for net in nets:
                    if net in driver:
                        raise SizeError(f"net {net} has two drivers")
                    driver[net] = index
            else:
                ins.extend(nets)
                for net in nets:
                    loads[net].append(index)
        inputs.append(ins)
        outputs.append(outs)

    units = [None] * len(instances)
    sources = []
    for index, instance in enumerate(instances):
        if instance["master"] in partitions:
            continue
        if is_named(instance["name"]):
            units[index] = owner(instance["name"])
            sources.append(index)

    # Search in waves, the majority of the last wave's instances winning and ties going by name
    def search(neighbours):
        found = {index: units[index] for index in sources}
        wave = sources
        while wave:
            votes = defaultdict(Counter)
            for index in wave:
                for other in set(neighbours(index)):
                    if other is None or other in found or instances[other]["master"] in partitions:
                        continue
                    votes[other][found[index]] += 1
            for other, counter in votes.items():
                found[other] = min(counter.items(), key=lambda item: (-item[1], item[0]))[0]
            wave = sorted(votes)
        return found

    by_fanout = search(lambda index: (driver.get(net) for net in inputs[index]))
    by_fanin = search(lambda index: (load for net in outputs[index] for load in loads[net]))

    rules = Counter()
    for index, instance in enumerate(instances):
        if units[index] is not None:
            rules["named"] += 1
        elif index in by_fanout:
            units[index] = by_fanout[index]
            rules["fan-out"] += 1
        elif index in by_fanin:
            units[index] = by_fanin[index]
            rules["fan-in"] += 1
        elif instance["master"] not in partitions:
            units[index] = UNATTRIBUTED
            rules[UNATTRIBUTED] += 1
        else:
            units[index] = instance["name"]
    return units, rules


def count_level(netlist_path, netlist, liberty, macros, partitions):
    level = netlist["module"]
    report_path = netlist_path.with_name(netlist_path.stem + "_cells.txt")
    report = read_cell_report(report_path)

    # Compare every master with the cell report
    masters = Counter(instance["master"] for instance in netlist["instances"])
    for master in sorted(set(masters) | set(report)):
        if masters[master] != report.get(master, 0):
            raise SizeError(f"{level}: {masters[master]} {master} in the netlist, "
                            f"{report.get(master, 0)} in {report_path.name}")
    cells = sum(count for master, count in report.items() if master in liberty)
    print(f"pass  {level}: {len(masters)} masters as in {report_path.name}, {cells} cells")

    owners, rules = attribute(netlist, liberty, macros, partitions)
    rows = defaultdict(lambda: [0, 0])
    parts = defaultdict(lambda: [0, 0])
    placed_macros = defaultdict(list)
    for instance, path in zip(netlist["instances"], owners):
        master = instance["master"]
        unit = path.split(".")[0] or level
        if master not in liberty:
            placed_macros[master].append(unit)
            continue
        column = 0 if liberty[master]["flop"] else 1
        rows[unit][column] += 1
        if path.count(".") >= 1:
            parts[".".join(path.split(".")[:2])][column] += 1
    counted = sum(sum(row) for row in rows.values())
    if counted != cells:
        raise SizeError(f"{level}: the units hold {counted} cells, the report {cells}")
    print(f"pass  {level}: the units add up to {counted} cells")
    print(f"[size] {level}: " + ", ".join(f"{rules[rule]} {rule}" for rule in
                                          ("named", "fan-out", "fan-in", UNATTRIBUTED)))
    rows.setdefault(UNATTRIBUTED, [0, 0])
    return {"level": level, "cells": cells, "rows": dict(rows), "parts": dict(parts),
            "macros": dict(placed_macros), "instances": masters}


def number(value):
    return f"{value:,}"


def listing(names):
    names = sorted(names)
    quoted = [f"``{name}``" for name in names]
    return quoted[0] if len(quoted) == 1 else ", ".join(quoted[:-1]) + " and " + quoted[-1]


def list_table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def counts(flops, logic, cells):
    return [number(flops), number(logic), number(flops + logic), f"{100 * (flops + logic) / cells:.1f}%"]


def unit_table(result):
    level = result["level"]
    noun = LEVELS[level]["noun"]
    cells = result["cells"]
    rows = result["rows"]
    order = sorted((unit for unit in rows if unit not in (UNATTRIBUTED, level)),
                   key=lambda unit: (-sum(rows[unit]), unit))
    body = [[f"``{unit}``"] + counts(*rows[unit], cells) for unit in order]
    if level in rows:
        body.append([f"``{level}`` itself"] + counts(*rows[level], cells))
    body.append([UNATTRIBUTED] + counts(*rows[UNATTRIBUTED], cells))
    flops = sum(row[0] for row in rows.values())
    body.append(["Total"] + counts(flops, cells - flops, cells))

    caption = f"Cells of one {noun} (``{level}``) by unit"
    if result["macros"].keys() & LEVELS.keys():
        caption = f"Cells of the {noun} (``{level}``) by unit, without its channels"
    header = ["Unit", "Flip-flops", "Combinational", "Total", "Share of the level"]
    lines = list_table(caption, header, body)

    macros = []
    for master, units in sorted(result["macros"].items()):
        if master in LEVELS:
            macros.append(f"{len(units)} ``{master}`` partitions ({listing(units)})")
        else:
            macros.append(f"{len(units)} ``{master}`` (in {listing(set(units))})")
    if macros:
        lines += [f"Macros are listed apart and not counted as cells: {' and '.join(macros)}.", ""]
    return lines


def part_table(results):
    body = []
    for result in results:
        parts = result["parts"]
        large = sorted((part for part in parts if sum(parts[part]) >= LARGE_PART),
                       key=lambda part: (-sum(parts[part]), part))
        noun = LEVELS[result["level"]]["noun"]
        body += [[f"``{part}``", noun] + counts(*parts[part], result["cells"]) for part in large]
    if not body:
        return []
    header = ["Instance", "Level", "Flip-flops", "Combinational", "Total", "Share of the level"]
    return list_table(f"Instances inside the units with {number(LARGE_PART)} cells or more", header, body)


def summary(results):
    by_level = {result["level"]: result for result in results}
    sentences = []
    for result in results:
        level = result["level"]
        estimate = LEVELS[level]["estimate"]
        cells = result["cells"]
        article = "One" if level == "ttd_channel" else "The"
        change = f"{number(abs(cells - estimate))} {'more' if cells >= estimate else 'fewer'}"
        sentences.append(f"{article} {LEVELS[level]['noun']} holds {number(cells)} cells against the estimated "
                         f"{number(estimate)}, {change} ({cells / estimate:.2f} times).")
    if set(by_level) == set(LEVELS):
        copies = by_level["ttd_tile"]["instances"]["ttd_channel"]
        channel = by_level["ttd_channel"]["cells"]
        tile = by_level["ttd_tile"]["cells"]
        estimate = copies * LEVELS["ttd_channel"]["estimate"] + LEVELS["ttd_tile"]["estimate"]
        total = copies * channel + tile
        sentences.append(f"With its {copies} channels the tile holds {copies} x {number(channel)} + {number(tile)} = "
                         f"{number(total)} cells against the estimated {number(estimate)}.")
    return " ".join(sentences)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="synthesized netlists, each with NAME_cells.txt beside it")
    parser.add_argument("--output", help="reStructuredText fragment to write")
    args = parser.parse_args()

    try:
        kit = kit_paths()
        print(f"[size] reading {kit['cell_lib']}")
        liberty = read_liberty(kit["cell_lib"])
        macros = {kit["sram_name"]: read_lef_pins(kit["sram_lef"], kit["sram_name"])}

        # Read partitions first, so that their ports are known where they are instantiated
        netlists = []
        for path in args.netlists:
            print(f"[size] reading {path}")
            netlists.append(read_netlist(path))
            macros[netlists[-1]["module"]] = netlists[-1]["ports"]
        partitions = {netlist["module"] for netlist in netlists}
        results = [count_level(Path(path), netlist, liberty, macros, partitions)
                   for path, netlist in zip(args.netlists, netlists)]
        for result in results:
            if result["level"] not in LEVELS:
                raise SizeError(f"{result['level']}: no estimate for this level")
    except (SizeError, OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1

    fragment = [".. Generated by scripts/size_by_unit.py from the frozen synthesized netlists (make size-table).",
                "   Do not edit by hand.", ""]
    for result in results:
        fragment += unit_table(result)
    fragment += part_table(results)
    fragment.append(summary(results))
    text = "\n".join(fragment) + "\n"
    if args.output:
        Path(args.output).write_text(text)
        print(f"[size] wrote {args.output}")
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
