#!/usr/bin/env python3
"""Release 4.1 change of the routed tile: the row header"""

import argparse
import itertools
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|ttd_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
LIBERTY_PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)")
LIBERTY_FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
LEF_MACRO = re.compile(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", re.S | re.M)
LEF_SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", re.M)

PORT_DATA = "u_cascade_delay.port_data[{}]$_DFF_PP0_"
HOP_BITS = [24, 25, 26, 27]
TYPE_BITS = [28, 29, 30, 31]
ROW_BIT = 15
GATE = "sg13g2_a21o_1"
KIND_NET = "u_packet_parser.row_kind"
KIND_CELL = "u_packet_parser.eco_row_kind"
TAKE_NET = "u_packet_parser.hop_or_row"
TAKE_CELL = "u_packet_parser.eco_hop_or_row"
FILL = "sg13g2_fill_"
DATABASE_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MY90", "FE": "MX90"}


def plain(name):
    return name.strip().lstrip("\\").strip()


def fail(message):
    sys.exit(f"FAIL  eco: {message}")


def read_functions(liberty):
    """Output pin functions of every cell, as Python expressions on 0 and 1."""
    functions = defaultdict(dict)
    cell = pin = None
    for line in open(liberty):
        match = LIBERTY_CELL.match(line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = LIBERTY_PIN.match(line)
        if match:
            pin = match.group(1)
            continue
        match = LIBERTY_FUNCTION.match(line)
        if match and cell and pin:
            text = match.group(1)
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            functions[cell][pin] = (expression, sorted(set(re.findall(r"[A-Za-z_]\w*", text))))
    return functions


def evaluate(function, values):
    expression, inputs = function
    return eval(expression, {}, {name: values[name] for name in inputs}) & 1


class Netlist:
    def __init__(self, path, functions):
        self.functions = functions
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for match in INSTANCE.finditer(open(path).read()):
            cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
            self.cells[name] = (cell, pins)
            outputs = functions.get(cell, {})
            for pin, net in pins.items():
                if pin in outputs or (cell.startswith("RM_") and pin.startswith("A_DOUT")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def output(self, name):
        cell, pins = self.cells[name]
        outputs = [pin for pin in self.functions.get(cell, {}) if pin in pins]
        return (outputs[0], pins[outputs[0]]) if len(outputs) == 1 else (None, None)

    def is_buffer(self, name):
        cell, _ = self.cells[name]
        function = self.functions.get(cell, {})
        return len(function) == 1 and list(function.values())[0][0] == "A"

    def is_gate(self, name):
        cell, _ = self.cells[name]
        function = self.functions.get(cell, {})
        return len(function) == 1 and "IQ" not in list(function.values())[0][0]

    def taps(self, net):
        """A net and every net that buffers repeat it on."""
        found = [net]
        for name, _ in self.loads[net]:
            if self.is_buffer(name):
                found += self.taps(self.output(name)[1])
        return found

    def gate_loads(self, net):
        """Gates that read a net or a buffered copy of it."""
        return {name for tap in self.taps(net) for name, _ in self.loads[tap] if self.is_gate(name) and not self.is_buffer(name)}


def port_data_net(netlist, bit):
    name = PORT_DATA.format(bit)
    if name not in netlist.cells:
        fail(f"no register {name}")
    return netlist.cells[name][1]["Q"]


def truth_table(netlist, net, sources, depth=4):
    """Values of a net for every value of the source bits, or None where it depends on anything else."""
    source_of = {tap: bit for bit, base in sources.items() for tap in netlist.taps(base)}
    bits = sorted(sources)

    def value(net, assignment, depth):
        if net in source_of:
            return assignment[source_of[net]]
        if depth == 0 or net not in netlist.driver:
            raise LookupError
        name, pin = netlist.driver[net]
        if not netlist.is_gate(name):
            raise LookupError
        cell, pins = netlist.cells[name]
        function = netlist.functions[cell][pin]
        return evaluate(function, {input: value(pins[input], assignment, depth - 1) for input in function[1]})

    table = []
    for values in itertools.product([0, 1], repeat=len(bits)):
        assignment = dict(zip(bits, values))
        try:
            table.append(value(net, assignment, depth))
        except LookupError:
            return None
    return tuple(table)


def table_of(bits, predicate):
    return tuple(int(predicate(dict(zip(bits, values)))) for values in itertools.product([0, 1], repeat=len(bits)))


def field(assignment, bits):
    return sum(assignment[bit] << index for index, bit in enumerate(bits))


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(int(y), orient) for y, orient in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) (\S+)", text, re.M)]
    components = {}
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for name, master, _, x, y, orient in COMPONENT.findall(section):
        components[plain(name.replace("\\", ""))] = (master, int(x), int(y), orient)
    return units, rows, components


def read_widths(lefs, units):
    widths = {}
    for lef in lefs:
        for name, body in LEF_MACRO.findall(open(lef).read()):
            size = LEF_SIZE.search(body)
            if size:
                widths[name] = round(float(size.group(1)) * units)
    return widths


def fill_groups(components, widths, width):
    """Runs of abutting fill cells in one row that are exactly a width wide."""
    rows = defaultdict(list)
    for name, (master, x, y, orient) in components.items():
        if master.startswith(FILL):
            rows[y].append((x, widths[master], name, orient))
    groups = []
    for y, fills in rows.items():
        fills.sort()
        for first in range(len(fills)):
            total = 0
            for last in range(first, len(fills)):
                if last > first and fills[last][0] != fills[last - 1][0] + fills[last - 1][1]:
                    break
                total += fills[last][1]
                if total == width:
                    groups.append((fills[first][0], y, fills[first][3], [fill[2] for fill in fills[first:last + 1]]))
                if total >= width:
                    break
    return groups


def wire_boxes(text, units, layers):
    """Boxes of the routed wires and vias of every signal net on some layers, with their nets."""
    section = text[text.index("\nNETS"):text.index("END NETS")]
    boxes = []
    for block in section.split("\n    - ")[1:]:
        name = plain(block.split()[0].replace("\\", ""))
        for part in re.split(r"\+ ROUTED|\+ FIXED|\bNEW\b", block)[1:]:
            tokens = part.split()
            if not tokens or tokens[0] not in layers:
                continue
            half = layers[tokens[0]] * units / 2
            previous = None
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", part):
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous is None:
                    boxes.append((name, x - half, y - half, x + half, y + half))
                else:
                    boxes.append((name, min(x, previous[0]) - half, min(y, previous[1]) - half,
                                  max(x, previous[0]) + half, max(y, previous[1]) + half))
                previous = (x, y)
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    report = []

    def note(line):
        print(line)
        report.append(line)

    functions = read_functions(args.liberty)
    netlist = Netlist(args.netlist, functions)
    print(f"eco: read {len(netlist.cells)} instances of {args.netlist}")

    # Find the decode of hop 0
    hop_nets = {bit: port_data_net(netlist, bit) for bit in HOP_BITS}
    common = set.intersection(*(netlist.gate_loads(net) for net in hop_nets.values()))
    hop_zero = [name for name in common
                if truth_table(netlist, netlist.output(name)[1], hop_nets, 1) == table_of(HOP_BITS, lambda a: field(a, HOP_BITS) == 0)]
    if len(hop_zero) != 1:
        fail(f"{len(hop_zero)} gates decode hop 0 ({sorted(common)} read all four hop bits)")
    hop_gate = hop_zero[0]
    hop_net = netlist.output(hop_gate)[1]
    note(f"hop 0 is decoded by {hop_gate} ({netlist.cells[hop_gate][0]}) on net {hop_net}, "
         f"read by {', '.join(f'{name}/{pin}' for name, pin in netlist.loads[hop_net])}")

    # Find nets of the type decode that give types 1 and 2 with one gate
    type_nets = {bit: port_data_net(netlist, bit) for bit in TYPE_BITS}
    wanted = table_of(TYPE_BITS, lambda a: field(a, TYPE_BITS) in (1, 2))
    candidates = {}
    frontier = set()
    for net in type_nets.values():
        frontier |= netlist.gate_loads(net)
    for _ in range(3):
        found = set()
        for name in frontier:
            net = netlist.output(name)[1]
            table = truth_table(netlist, net, type_nets)
            if table is not None and net not in candidates.values():
                candidates[name] = net
                found |= {load for load, _ in netlist.loads[net] if netlist.is_gate(load)}
        frontier = found - set(candidates)
    tables = {net: truth_table(netlist, net, type_nets) for net in candidates.values()}
    choice = None
    for a, b, c in itertools.permutations(sorted(tables), 3):
        if a < b and tuple((x & y) | z for x, y, z in zip(tables[a], tables[b], tables[c])) == wanted:
            choice = (a, b, c)
            break
    if choice is None:
        fail(f"no nets A, B, C of the type decode give (A & B) | C for types 1 and 2 among {sorted(tables)}")
    note(f"types 1 and 2 are (A1 & A2) | B1 of nets {choice[0]}, {choice[1]} and {choice[2]}, "
         f"driven by {', '.join(netlist.driver[net][0] for net in choice)}")

    # Place each gate on a run of fill cells near the cells that it joins
    units, rows, components = read_def(args.def_file)
    widths = read_widths(args.lef, units)
    row_net = port_data_net(netlist, ROW_BIT)
    joined = [netlist.driver[net][0] for net in choice] + [hop_gate] + [name for name, _ in netlist.loads[hop_net]]
    points = [components[name][1:3] for name in joined]
    target = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
    groups = fill_groups(components, widths, widths[GATE])
    if len(groups) < 2:
        fail(f"fewer than two runs of fill cells are {widths[GATE] / units} um wide")
    groups.sort(key=lambda group: (abs(group[0] - target[0]) + abs(group[1] - target[1]), group[0], group[1]))

    # Take sites with no wire of another net over them on Metal1 and Metal2, so that the router reaches
    # the new pins while every other net keeps its wires
    nearby = [group for group in groups[:400]]
    reach = max(abs(group[0] - target[0]) + abs(group[1] - target[1]) for group in nearby) + 20 * units
    boxes = [box for box in wire_boxes(open(args.def_file).read(), units, {"Metal1": 0.16, "Metal2": 0.20})
             if abs(box[1] - target[0]) + abs(box[2] - target[1]) < reach]
    cell_height = round(3.78 * units)

    def covered(group):
        x, y = group[0], group[1]
        return [box[0] for box in boxes
                if box[1] < x + widths[GATE] and box[3] > x and box[2] < y + cell_height and box[4] > y]

    places = [group for group in nearby if not covered(group)][:2]
    if len(places) < 2:
        fail("fewer than two runs of fill cells near the decode are free of other nets' wires on Metal1 and Metal2")
    skipped = nearby.index(places[1]) - 1
    note(f"{skipped} nearer runs of fill cells lie under wires of other nets on Metal1 or Metal2 and were passed over")
    for (x, y, orient, fills), cell in zip(places, (KIND_CELL, TAKE_CELL)):
        note(f"{cell} is placed at ({x / units:.2f}, {y / units:.2f}) {orient}, "
             f"{(abs(x - target[0]) + abs(y - target[1])) / units:.1f} um from the centre of the cells that it joins, "
             f"in place of {' '.join(fills)}")

    # Take the copy of the row bit nearest the second gate
    take_x, take_y = places[1][0], places[1][1]
    taps = netlist.taps(row_net)
    tap_place = {tap: components[netlist.driver[tap][0]][1:3] for tap in taps}
    row_tap = min(taps, key=lambda tap: (abs(tap_place[tap][0] - take_x) + abs(tap_place[tap][1] - take_y), tap))
    note(f"the row bit is taken from net {row_tap}, driven by {netlist.driver[row_tap][0]}")

    # Write the edits
    lines = ["# Release 4.1 edits of the routed tile, written by flow/eco_row_header.py"]
    lines.append("")
    lines.append("# Free the sites of the new gates")
    for _, _, _, fills in places:
        for fill in fills:
            lines.append(f"eco_remove_fill {{{fill}}}")
    lines.append("")
    lines.append("# Decode types 1 and 2, then take hop 0 or a row header")
    for (x, y, orient, _), cell in zip(places, (KIND_CELL, TAKE_CELL)):
        lines.append(f"eco_add_cell {GATE} {{{cell}}} {x} {y} {DATABASE_ORIENT[orient]}")
    lines.append(f"eco_net {{{KIND_NET}}}")
    lines.append(f"eco_net {{{TAKE_NET}}}")
    for pin, net in zip(("A1", "A2", "B1"), choice):
        lines.append(f"eco_connect {{{KIND_CELL}}} {pin} {{{net}}}")
    lines.append(f"eco_connect {{{KIND_CELL}}} X {{{KIND_NET}}}")
    lines.append(f"eco_connect {{{TAKE_CELL}}} A1 {{{row_tap}}}")
    lines.append(f"eco_connect {{{TAKE_CELL}}} A2 {{{KIND_NET}}}")
    lines.append(f"eco_connect {{{TAKE_CELL}}} B1 {{{hop_net}}}")
    lines.append(f"eco_connect {{{TAKE_CELL}}} X {{{TAKE_NET}}}")
    lines.append("")
    lines.append("# Move every reader of hop 0 to the new decode")
    for name, pin in netlist.loads[hop_net]:
        lines.append(f"eco_connect {{{name}}} {pin} {{{TAKE_NET}}}")
    Path(args.edits).write_text("\n".join(lines) + "\n")
    Path(args.report).write_text("\n".join(report) + "\n")
    print(f"eco: wrote {args.edits}")


if __name__ == "__main__":
    main()
