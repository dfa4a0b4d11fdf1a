#!/usr/bin/env python3
"""Release 1.1 patch of the routed tile, on spare cells"""

import argparse
import math
import re
import sys
from collections import defaultdict

OUTPUTS = {"X", "Y", "Q", "Q_N", "L_LO", "L_HI", "GCLK"}
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")

REQUEST = "u_packet_parser.request[{}]$_DFFE_PP0P_"
PORT_DATA = "u_cascade_delay.port_data[{}]$_DFF_PP0_"
PENDING = "u_packet_parser.coefficient_pending$_DFF_PP0_"


def plain(name):
    return name.strip().lstrip("\\").strip()


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        text = open(path).read()
        for match in INSTANCE.finditer(text):
            cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def cell(self, name):
        if name not in self.cells:
            sys.exit(f"FAIL  eco: no instance {name} in the netlist")
        return self.cells[name]

    def source(self, net):
        """The register or gate behind a net, through buffers."""
        while net in self.driver:
            name, _ = self.driver[net]
            cell, pins = self.cells[name]
            if not cell.startswith("sg13g2_buf_"):
                return name
            net = pins["A"]
        return None

    def driven_by(self, net, cell_prefix):
        name, _ = self.driver.get(net, (None, None))
        if name is None or not self.cells[name][0].startswith(cell_prefix):
            sys.exit(f"FAIL  eco: {net} is not driven by a {cell_prefix} cell")
        return name


def expect(condition, message):
    if not condition:
        sys.exit(f"FAIL  eco: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("--edits", required=True, help="Tcl file of connection changes to write")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    netlist = Netlist(args.netlist)

    # Data and select pins of each request bit's next-state gate
    # The register loads (own output AND hold) OR (port data AND select), as an a22oi and an inverter.
    select_pins = {}
    data_nets = {}
    for bit in range(13):
        register = REQUEST.format(bit)
        _, pins = netlist.cell(register)
        inverter = netlist.driven_by(pins["D"], "sg13g2_inv_")
        gate = netlist.driven_by(netlist.cells[inverter][1]["A"], "sg13g2_a22oi_")
        gate_pins = netlist.cells[gate][1]
        data = None
        for first, second in (("A1", "A2"), ("B1", "B2")):
            for pin, other in ((first, second), (second, first)):
                if netlist.source(gate_pins[pin]) == PORT_DATA.format(bit):
                    data = (pin, other)
        expect(data, f"no input of {gate} follows port_data[{bit}]")
        data_nets[bit] = gate_pins[data[0]]
        select_pins[bit] = (gate, data[1], gate_pins[data[1]])
    bit12 = data_nets[12]

    # Range term of the delay header: (OR of port_data[11:0]) AND port_data[12], in an a21oi
    range_gate = None
    for name, pin in netlist.loads[bit12]:
        cell, pins = netlist.cells[name]
        if cell.startswith("sg13g2_a21oi_") and pin in ("A1", "A2"):
            other = pins["A2" if pin == "A1" else "A1"]
            nand = netlist.driven_by(other, "sg13g2_nand3_")
            bits = set()
            for input_pin in ("A", "B", "C"):
                nor = netlist.driven_by(netlist.cells[nand][1][input_pin], "sg13g2_nor4_")
                for nor_pin in ("A", "B", "C", "D"):
                    bits.add(netlist.source(netlist.cells[nor][1][nor_pin]))
            if bits == {PORT_DATA.format(b) for b in range(12)}:
                range_gate = (name, "A2" if pin == "A1" else "A1")
    expect(range_gate, "no a21oi takes port_data[12] with the OR of port_data[11:0]")
    range_name, range_pin = range_gate
    range_out = netlist.cells[range_name][1]["Y"]

    # Inverted delay take: the nand2 of the range gate's output and the type decode
    delay_loads = netlist.loads[range_out]
    expect(len(delay_loads) == 1 and netlist.cells[delay_loads[0][0]][0].startswith("sg13g2_nand2_"),
           f"{range_out} does not feed one nand2")
    not_take_delay = netlist.cells[delay_loads[0][0]][1]["Y"]

    # Inverted coefficient take: the nand2 of coefficient_pending and the packet flag
    pending_q = netlist.cells[PENDING][1]["Q"]
    not_take_coefficient = None
    for name, _ in netlist.loads[pending_q]:
        if netlist.cells[name][0].startswith("sg13g2_nand2_"):
            not_take_coefficient = netlist.cells[name][1]["Y"]
    expect(not_take_coefficient, "no nand2 reads coefficient_pending")

    # Spare groups by distance from the range gate
    places = {}
    units = None
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = COMPONENT.match(line)
            if match:
                places[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    expect(units and range_name in places, "the DEF does not place the range gate")
    groups = defaultdict(dict)
    for name in places:
        match = re.match(r"^(spare\d+)_(\w+)$", name)
        if match:
            groups[match.group(1)][match.group(2)] = name

    def distance(group):
        x, y = places[groups[group]["mux2"]]
        gx, gy = places[range_name]
        return math.hypot(x - gx, y - gy) / units

    nearest = sorted(groups, key=distance)

    # Request bits 11:0 grouped by the select net that loads them
    by_select = defaultdict(list)
    for bit in range(12):
        gate, pin, net = select_pins[bit]
        by_select[net].append((bit, gate, pin))
    expect(len(by_select) <= len(nearest), "fewer spare groups than select nets")

    edits = []
    used = []

    # Take a delay header above 4096: hold the range term's OR input low from the nearest group's tie cell
    tie_net = f"{nearest[0]}_low0"
    edits.append(f"eco_reconnect {range_name} {range_pin} {tie_net}")

    # Clamp = delay taken AND port_data[12] AND no coefficient taken
    clamp_group = groups[nearest[0]]
    edits.append("eco_net eco_clamp_n")
    edits.append("eco_net eco_clamp")
    edits.append(f"eco_reconnect {clamp_group['nand2']} A {bit12}")
    edits.append(f"eco_reconnect {clamp_group['nand2']} B {not_take_coefficient}")
    edits.append(f"eco_reconnect {clamp_group['nand2']} Y eco_clamp_n")
    edits.append(f"eco_reconnect {clamp_group['nor2']} A {not_take_delay}")
    edits.append(f"eco_reconnect {clamp_group['nor2']} B eco_clamp_n")
    edits.append(f"eco_reconnect {clamp_group['nor2']} Y eco_clamp")
    used += [clamp_group["nand2"], clamp_group["nor2"]]

    # Each select net of bits 11:0 passes a spare mux that gives 0 while the clamp is high
    for index, (net, members) in enumerate(sorted(by_select.items())):
        group = groups[nearest[index]]
        gated = f"eco_select{index}"
        edits.append(f"eco_net {gated}")
        edits.append(f"eco_reconnect {group['mux2']} A0 {net}")
        edits.append(f"eco_reconnect {group['mux2']} S eco_clamp")
        edits.append(f"eco_reconnect {group['mux2']} X {gated}")
        for bit, gate, pin in members:
            edits.append(f"eco_reconnect {gate} {pin} {gated}")
        used.append(group["mux2"])

    with open(args.edits, "w") as handle:
        handle.write("# Connection changes of release 1.1, written by flow/eco_release_1.1.py\n")
        handle.write("\n".join(edits) + "\n")
    with open(args.report, "w") as handle:
        handle.write(f"range gate {range_name} pin {range_pin} held low by {tie_net}\n")
        handle.write(f"port_data[12] {bit12}, delay take (inverted) {not_take_delay}, "
                     f"coefficient take (inverted) {not_take_coefficient}\n")
        for net, members in sorted(by_select.items()):
            handle.write(f"select {net}: bits {', '.join(str(bit) for bit, _, _ in members)}\n")
        for name in used:
            x, y = places[name]
            handle.write(f"spare used {name} at {x / units:.2f} {y / units:.2f}\n")
        handle.write(f"spare groups touched: {', '.join(sorted({n.split('_')[0] for n in used}))}\n")
    print(open(args.report).read(), end="")
    print(f"eco: {len(edits)} edits written to {args.edits}")


if __name__ == "__main__":
    main()
