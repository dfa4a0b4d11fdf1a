#!/usr/bin/env python3
"""Clock gates of the processing clock mux and the clears behind their enables."""

import argparse
import re
import sys
import time
from pathlib import Path

from check_common import BUILD, grade_summary, verdict
from check_reset_order import LIBERTY, base_name
from netlist_graph import FlatNetlist, LibertyError, Module, NetlistError, read_cells, read_verilog, support

MUX = "u_clocking.u_pclk_mux."
GATE_CELL = "sg13g2_slgcp_1"
ROOTS = ("pclk_w", "pclk_n")
NAME = "gate enables"


def short(name):
    return base_name(name).removeprefix(MUX)


class TileNetlist(FlatNetlist):
    """The tile alone, with the channel instances kept as black boxes."""

    def __init__(self, cells, path, top="ttd_tile", reconnect=()):
        modules = read_verilog(path)
        if top not in modules:
            raise NetlistError(f"{path}: no module {top}")
        self.cells = cells
        self.top = modules[top]
        self.block = Module("")
        self.parent = {}
        self.instances = {}
        self.blocks = []

        # Set the black boxes aside, with the nets on their pins
        boxed = {}
        kept = []
        for cell, instance, pins in self.top.instances:
            if cell in cells:
                kept.append((cell, instance, pins))
            else:
                self.blocks.append(instance)
                for bits in pins.values():
                    for bit in bits:
                        boxed.setdefault(bit, instance)
        self.top.instances = kept
        self.inputs = [bit for port in self.top.ports if self.top.directions.get(port) == "input"
                       for bit in self.top.bits(port)]
        self.outputs = [bit for port in self.top.ports if self.top.directions.get(port) == "output"
                        for bit in self.top.bits(port)]
        self._add_module(self.top, "", {})
        self.moved = [self._reconnect(*move) for move in reconnect]
        self._index()
        self.boxed = {self.find(net): instance for net, instance in boxed.items()}


class GateEnables:
    def __init__(self, flat):
        self.flat = flat
        self.values = flat.constants({})
        self.root_memo = {}
        self.clear_memo = {}

    # Clock roots of a net, back through logic and clock gates to the ports
    def roots(self, net, depth=0):
        if net in self.root_memo:
            return self.root_memo[net]
        if depth > 200:
            return frozenset({f"a loop at {net}"})
        found = set()
        if net in self.values:
            found = {f"constant {self.values[net]}"}
        elif net in self.flat.port_of:
            found = {net}
        elif net in self.flat.driver:
            name, pin = self.flat.driver[net]
            model, pins = self.flat.instances[name]
            if model.clock_gate:
                for clock in model.clock_pins:
                    found |= self.roots(pins[clock], depth + 1)
            elif self.logic(model, pin):
                for input_pin in sorted(model.inputs):
                    if input_pin in pins and pin in self.flat.arcs(name, input_pin):
                        found |= self.roots(pins[input_pin], depth + 1)
            else:
                found = {f"{model.name} {base_name(name)}"}
        else:
            found = {self.undriven(net)}
        self.root_memo[net] = frozenset(found)
        return self.root_memo[net]

    def undriven(self, net):
        if net in self.flat.boxed:
            return f"the channel instance {self.flat.boxed[net]} (net {net})"
        return f"the undriven net {net}"

    @staticmethod
    def logic(model, pin):
        """Whether an output is plain logic of the cell's own inputs."""
        function = model.outputs.get(pin)
        return model.combinational and function is not None and support(function) <= model.inputs

    def register_roots(self, name):
        model, pins = self.flat.instances[name]
        clocks = [pins[pin] for pin in sorted(support(model.flop["clock"])) if pin in pins]
        if not clocks:
            return frozenset({"no clock"})
        return frozenset().union(*(self.roots(net) for net in clocks))

    # Sources of a net through logic: ports, registers and anything else, with the cells passed
    def cone(self, net):
        sources = {"port": set(), "register": set(), "other": set()}
        cells = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current in self.values:
                continue
            seen.add(current)
            if current in self.flat.port_of:
                sources["port"].add(current)
                continue
            driver = self.flat.driver.get(current)
            if driver is None:
                sources["other"].add(self.undriven(current))
                continue
            name, pin = driver
            model, pins = self.flat.instances[name]
            if model.flop:
                sources["register"].add(name)
            elif self.logic(model, pin):
                cells.add(name)
                stack += [pins[input_pin] for input_pin in model.inputs
                          if input_pin in pins and pin in self.flat.arcs(name, input_pin)]
            else:
                sources["other"].add(f"{model.name} {base_name(name)}")
        return sources, cells

    def clears(self, name):
        """Clear and preset pins of a register that are not tied inactive, with their sources."""
        found = []
        for pin in sorted(self.flat.clear_pins(name)):
            sources, _ = self.cone(self.flat.instances[name][1][pin])
            found.append((pin, sources))
        return found

    def clear_problems(self, name, root, path=()):
        """Ways in which a clear can change a register other than at an edge of the root."""
        key = (name, root)
        if key in self.clear_memo:
            return self.clear_memo[key]
        problems = []
        for pin, sources in self.clears(name):
            for port in sorted(sources["port"]):
                problems.append(f"is cleared ({pin}) from the port {port}")
            for other in sorted(sources["other"]):
                problems.append(f"is cleared ({pin}) from {other}")
            for source in sorted(sources["register"]):
                if source in path or source == name:
                    continue
                clocks = self.register_roots(source)
                if clocks != {root}:
                    problems.append(f"is cleared ({pin}) from {base_name(source)}, clocked by "
                                    f"{', '.join(sorted(clocks))}")
                    continue
                for problem in self.clear_problems(source, root, path + (name,)):
                    problems.append(f"is cleared ({pin}) from {base_name(source)}, which {problem}")
        if not path:
            self.clear_memo[key] = problems
        return problems

    def describe_clears(self, name):
        parts = []
        for pin, sources in self.clears(name):
            named = ([f"{port} (port)" for port in sorted(sources["port"])]
                     + [f"{base_name(source)} ({','.join(sorted(self.register_roots(source)))})"
                        for source in sorted(sources["register"])] + sorted(sources["other"]))
            parts.append(f"{pin} from {', '.join(named) or 'nothing'}")
        return "; ".join(parts) or "tied inactive"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-netlist", help="tile netlist, by default synth.v of the build folder")
    parser.add_argument("--reconnect", action="append", default=[], metavar="PATTERN/PIN=NET",
                        help="move the pin of every instance that matches the pattern to a tile net (a bad input)")
    args = parser.parse_args()

    tile = Path(args.tile_netlist or BUILD / "ttd_tile" / "synth.v")
    print(f"clock gates of the processing clock mux in {tile}")
    print(grade_summary())
    for path in [tile] + LIBERTY:
        if not path.exists():
            verdict(NAME, [f"no file {path}"])

    # Read the tile with the channels as black boxes
    moves = []
    for text in args.reconnect:
        match = re.match(r"(.+)/(\w+)=(\S+)$", text)
        if not match:
            verdict(NAME, [f"cannot read --reconnect {text}"])
        moves.append(match.groups())
    start = time.time()
    try:
        flat = TileNetlist(read_cells(LIBERTY), tile, reconnect=moves)
    except (LibertyError, NetlistError, KeyError, re.error) as error:
        verdict(NAME, [f"cannot read the netlist: {error}"])
    for (pattern, pin, net), count in zip(moves, flat.moved):
        print(f"bad input: {count} pins {pin} of instances matching {pattern} moved to {net}")
        if count == 0:
            verdict(NAME, [f"--reconnect {pattern}/{pin} matches no pin"])
    check = GateEnables(flat)
    print(f"read {len(flat.instances)} cells, channels {', '.join(flat.blocks) or 'none'} kept as black boxes, "
          f"in {time.time() - start:.1f} s; no input is held, only tie cells and constants are constant")

    # Find the clock gates of the mux
    gates = sorted(name for name, (model, _) in flat.instances.items()
                   if name.startswith(MUX) and model.clock_gate)
    print(f"clock gates in {MUX.rstrip('.')}: {', '.join(short(gate) for gate in gates) or 'none'}")
    failures = []
    if len(gates) != 2:
        verdict(NAME, [f"{len(gates)} clock gates in {MUX.rstrip('.')}, expected 2"])

    # Trace each gate's clock and enable
    gate_roots = []
    for gate in gates:
        model, pins = flat.instances[gate]
        label = short(gate)
        if model.name != GATE_CELL:
            failures.append(f"{label} is a {model.name}, expected {GATE_CELL}")
        clocks = check.roots(pins.get("CLK", ""))
        root = next(iter(clocks)) if len(clocks) == 1 else None
        if root not in ROOTS:
            print(f"[{label}] CLK from {', '.join(sorted(clocks)) or 'nothing'}")
            failures.append(f"{label}: CLK comes from {', '.join(sorted(clocks)) or 'nothing'}, not from one of the "
                            f"ports {' and '.join(ROOTS)}")
            continue
        gate_roots.append(root)
        print(f"[{label}] {model.name}, CLK from the port {root}")
        label = f"{label} ({root})"
        for pin in sorted(model.inputs - model.clock_pins):
            net = pins.get(pin)
            if net is None:
                failures.append(f"{label}: {pin} is not connected")
                continue
            if net in check.values:
                value = check.values[net]
                print(f"  {pin} tied {value}")
                if value == 1:
                    failures.append(f"{label}: {pin} is tied 1, so the gate never closes")
                continue

            # Follow the enable through logic to registers and ports
            sources, cells = check.cone(net)
            registers = sorted(sources["register"])
            print(f"  {pin} from {len(cells)} logic cells, registers {', '.join(base_name(r) for r in registers) or 'none'}"
                  f"{', ports ' + ', '.join(sorted(sources['port'])) if sources['port'] else ''}")
            for port in sorted(sources["port"]):
                failures.append(f"{label}: {pin} reaches the port {port} through logic")
            for other in sorted(sources["other"]):
                failures.append(f"{label}: {pin} comes from {other}")
            for register in registers:
                clocks = check.register_roots(register)
                problems = check.clear_problems(register, root)
                ok = clocks == {root} and not problems
                print(f"    enable register {base_name(register)}: clock {', '.join(sorted(clocks))}, clears "
                      f"{check.describe_clears(register)}: {'PASS' if ok else 'FAIL'}")
                if clocks != {root}:
                    failures.append(f"{label}: enable register {base_name(register)} is clocked by "
                                    f"{', '.join(sorted(clocks))}, not {root}")
                for problem in problems:
                    failures.append(f"{label}: enable register {base_name(register)} {problem}")
    if sorted(gate_roots) != sorted(ROOTS):
        failures.append(f"the gates are clocked by {', '.join(gate_roots) or 'no port'}, expected one by each of "
                        f"{' and '.join(ROOTS)}")

    # Judge every register of the mux by its own clock
    print(f"[registers] every register of {MUX.rstrip('.')} must change only at an edge of its own clock")
    groups = {}
    for name in sorted(flat.instances):
        model, _ = flat.instances[name]
        if not name.startswith(MUX) or not model.flop:
            continue
        clocks = check.register_roots(name)
        root = next(iter(clocks)) if len(clocks) == 1 else None
        if root not in ROOTS:
            problems = [f"is clocked by {', '.join(sorted(clocks))}"]
        else:
            problems = check.clear_problems(name, root)
        key = (",".join(sorted(clocks)), check.describe_clears(name), tuple(problems))
        groups.setdefault(key, []).append(re.sub(r"\[\d+\]", "[*]", short(name)))
    for (clocks, clears, problems), names in sorted(groups.items()):
        shown = ", ".join(dict.fromkeys(names))
        print(f"  {len(names):3d} on {clocks:7s} clears {clears}: {'FAIL' if problems else 'PASS'}  {shown}")
        for problem in problems:
            if len(names) > 1:
                problem = re.sub(r"^is ", "are ", problem)
            failures.append(f"mux register{'s' if len(names) > 1 else ''} {shown} ({clocks}) {problem}")
    verdict(NAME, failures)


if __name__ == "__main__":
    sys.exit(main())
