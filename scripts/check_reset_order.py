#!/usr/bin/env python3
"""Reset order of the processing domain in the tile and channel netlists."""

import argparse
import itertools
import re
import sys
import time
import tomllib
from pathlib import Path

from check_common import BUILD, GRADE, KIT, PERIODS, ROOT, SRAM, grade_summary, verdict
from netlist_graph import FlatNetlist, LibertyError, NetlistError, constant_value, evaluate, read_cells, support

LIBERTY = [KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
           KIT / f"sg13g2_sram/lib/{SRAM}_slow_1p08V_125C.lib"]
CROSSINGS = ROOT / "signoff" / "ttd_tile_common.toml"

# Test pins as the constraints hold them in modes W and N
FUNCTIONAL = {"test_mode": 0, "scan_en": 0}

COEFFICIENT_SRAM = re.compile(r"^u_channel\d+/u_calibration\.u_sram\.u_macro$")
WRITE_PIN = re.compile(r"^A_(MEN|WEN|ADDR\[\d+\]|DIN\[\d+\]|BM\[\d+\])$")
PROCESS_CROSS_RESET = "u_clocking.u_process_cross_reset.stage2"
PROCESSING_CLOCKS = {"pclk_w", "pclk_n"}

# Minimum reset length of the specification, and the periods by which the stop of the root can outlast
# its release, so that a reset of that length keeps the processing crossing reset asserted for at least
# RESET_NS less those periods
# In mode N the halt passes u_sync_halt and closed_n on pclk_n and u_sync_idle on pclk_w before stopped
# rises, up to six pclk_w and four pclk_n periods after stop_request, against three pclk_w periods from its
# fall to the release of the clear. root_stop takes each edge of a reset one pclk_w period sooner or later.
RESET_NS = 135.0
STOP_EDGES = {"pclk_w": 5, "pclk_n": 4}

# Bounds of one Boolean enumeration
MAX_LEAVES = 14
MAX_CONE_CELLS = 400


def base_name(instance):
    """Register name as in the RTL, without the suffix that synthesis adds."""
    return re.sub(r"\$.*$", "", instance)


def unit_of(instance):
    name = base_name(instance)
    name = re.sub(r"^u_channel\d+/", "u_channel*/", name)
    return re.sub(r"\[\d+\]", "[*]", name)


class Undecided(Exception):
    pass


class ResetOrder:
    def __init__(self, flat):
        self.flat = flat
        self.values = flat.constants(FUNCTIONAL)
        self.clock_memo = {}
        self.cone_memo = {}
        self.covered_memo = {}
        self.in_progress = set()
        self.notes = []

    # Clock roots of a clock pin, through buffers, the test muxes and clock gates
    def clock_sources(self, net, depth=0):
        if net in self.clock_memo:
            return self.clock_memo[net]
        if depth > 200:
            raise Undecided(f"clock net {net} does not end at a port")
        sources = set()
        if net in self.values:
            pass
        elif net in self.flat.port_of:
            sources = {net}
        elif net in self.flat.driver:
            name, pin = self.flat.driver[net]
            model, pins = self.flat.instances[name]
            if model.clock_gate:
                for clock in model.clock_pins:
                    sources |= self.clock_sources(pins[clock], depth + 1)
            elif model.combinational:
                for input_pin in model.inputs:
                    if input_pin in pins and pin in self.flat.arcs(name, input_pin):
                        sources |= self.clock_sources(pins[input_pin], depth + 1)
            else:
                sources = {f"register {name}"}
        self.clock_memo[net] = frozenset(sources)
        return self.clock_memo[net]

    def register_clocks(self, name):
        model, pins = self.flat.instances[name]
        clock_pins = support(model.flop["clock"])
        return frozenset().union(*(self.clock_sources(pins[pin]) for pin in clock_pins if pin in pins))

    def pin_clocks(self, name, pin):
        """Clock roots of the register, clock gate or SRAM port that an input pin belongs to."""
        model, pins = self.flat.instances[name]
        if model.flop:
            return self.register_clocks(name)
        if model.clock_gate:
            return frozenset().union(*(self.clock_sources(pins[clock]) for clock in model.clock_pins))
        if model.macro:
            clock = pin.split("_")[0] + "_CLK"
            if clock in pins:
                return self.clock_sources(pins[clock])
        return frozenset()

    # Fault 4: inputs that reach a coefficient SRAM write pin
    def port_paths(self, endpoints):
        found = []
        for port in self.flat.inputs:
            if port in self.values:
                continue
            previous = {port: None}
            queue = [port]
            hits = {}
            while queue:
                net = queue.pop(0)
                for name, pin in self.flat.loads.get(net, []):
                    model, pins = self.flat.instances[name]
                    if (name, pin) in endpoints:
                        hits.setdefault((name, pin), net)
                        continue
                    if model.combinational:
                        outputs = self.flat.arcs(name, pin)
                    elif model.flop and pin in self.flat.clear_pins(name):
                        outputs = [output for output in model.state_pins if output in pins]
                    else:
                        continue
                    for output in outputs:
                        following = pins[output]
                        if following not in previous and following not in self.values:
                            previous[following] = (net, name, pin, output)
                            queue.append(following)
            for (name, pin), net in sorted(hits.items()):
                steps = [f"{name}/{pin}"]
                while previous[net] is not None:
                    net, instance, input_pin, output = previous[net]
                    model = self.flat.instances[instance][0]
                    if model.flop:
                        steps.append(f"{base_name(instance)} {input_pin}->{output}")
                    else:
                        steps.append(".")
                found.append((port, name, pin, list(reversed(steps))))
        return found

    # Combinational cone of a net back to registers and ports
    def cone(self, net):
        if net in self.cone_memo:
            return self.cone_memo[net]
        leaves = []
        cells = []
        seen = set()

        def visit(current):
            if current in seen or current in self.values:
                return
            seen.add(current)
            driver = self.flat.driver.get(current)
            if driver is None or not self.flat.instances[driver[0]][0].combinational:
                leaves.append(current)
                return
            name, pin = driver
            model, pins = self.flat.instances[name]
            cells.append(current)
            if len(cells) > MAX_CONE_CELLS:
                raise Undecided(f"the cone of {net} has more than {MAX_CONE_CELLS} cells")
            for input_pin in sorted(model.inputs):
                if input_pin in pins and pin in self.flat.arcs(name, input_pin):
                    visit(pins[input_pin])

        visit(net)
        if len(leaves) > MAX_LEAVES:
            raise Undecided(f"the cone of {net} has {len(leaves)} inputs, more than {MAX_LEAVES} to enumerate")
        self.cone_memo[net] = leaves
        return leaves

    def net_value(self, net, assignment, memo):
        if net in self.values:
            return self.values[net]
        if net in assignment:
            return assignment[net]
        if net not in memo:
            name, pin = self.flat.driver[net]
            model, pins = self.flat.instances[name]
            inputs = {input_pin: self.net_value(pins[input_pin], assignment, memo)
                      for input_pin in support(model.outputs[pin]) if input_pin in pins}
            memo[net] = evaluate(model.outputs[pin], inputs)
        return memo[net]

    def pin_assignments(self, name, function):
        """Every assignment of the cone inputs of a cell function, with the function's value."""
        model, pins = self.flat.instances[name]
        function_pins = sorted(support(function))
        leaves = []
        for pin in function_pins:
            if pin in pins and pins[pin] not in self.values:
                leaves += [leaf for leaf in self.cone(pins[pin]) if leaf not in leaves]
        if len(leaves) > MAX_LEAVES:
            raise Undecided(f"{name}: {len(leaves)} cone inputs, more than {MAX_LEAVES} to enumerate")
        for combination in itertools.product((0, 1), repeat=len(leaves)):
            assignment = dict(zip(leaves, combination))
            memo = {}
            values = {pin: (self.net_value(pins[pin], assignment, memo) if pin in pins else 0) for pin in function_pins}
            yield assignment, evaluate(function, values)

    # Leaves whose value asserts the processing crossing reset at once
    def prepare_target(self):
        targets = [name for name, (model, _) in self.flat.instances.items()
                   if model.flop and base_name(name) == PROCESS_CROSS_RESET]
        if len(targets) != 1:
            raise Undecided(f"{len(targets)} registers named {PROCESS_CROSS_RESET}, expected 1")
        self.target = targets[0]
        model, _ = self.flat.instances[self.target]
        if model.flop["clear"] is None:
            raise Undecided(f"{self.target} has no clear")
        self.target_clear = list(self.pin_assignments(self.target, model.flop["clear"]))
        self.target_leaves = list(self.target_clear[0][0]) if self.target_clear else []
        self.next_memo = {}
        return self.target

    def forces_target(self, leaf, value):
        matching = [clear for assignment, clear in self.target_clear if assignment.get(leaf) == value]
        return bool(matching) and all(matching)

    # Clock gates of the processing root, whose enables a reset may close at once
    def clock_gates(self, net, depth=0):
        """Clock gates on the way from a clock net to its roots, and the roots that no gate stands on."""
        if depth > 200:
            raise Undecided(f"clock net {net} does not end at a port")
        if net in self.values:
            return set(), set()
        driver = self.flat.driver.get(net)
        if driver is None:
            return set(), {net}
        name, pin = driver
        model, pins = self.flat.instances[name]
        if model.clock_gate:
            return {name}, set()
        if not model.combinational:
            return set(), {name}
        gates, ungated = set(), set()
        for input_pin in model.inputs:
            if input_pin in pins and pin in self.flat.arcs(name, input_pin):
                more_gates, more_ungated = self.clock_gates(pins[input_pin], depth + 1)
                gates |= more_gates
                ungated |= more_ungated
        return gates, ungated

    def prepare_root(self):
        model, pins = self.flat.instances[self.target]
        gates, ungated = set(), set()
        for pin in support(model.flop["clock"]):
            if pin in pins:
                more_gates, more_ungated = self.clock_gates(pins[pin])
                gates |= more_gates
                ungated |= more_ungated
        self.root_gates = sorted(gates)
        self.root_ungated = sorted(ungated)
        self.root_enables = []
        for gate in self.root_gates:
            gate_model, gate_pins = self.flat.instances[gate]
            self.root_enables += [gate_pins[pin] for pin in sorted(gate_model.inputs - gate_model.clock_pins)
                                  if pin in gate_pins and gate_pins[pin] not in self.values]
        self.side_memo = {}
        self.stop_memo = {}
        return self.root_gates, self.root_ungated

    def forced_state(self, name, leaf, value):
        """State that a leaf at a value forces on a register through its clear or preset, or None."""
        model, _ = self.flat.instances[name]
        for side, state in (("clear", 0), ("preset", 1)):
            function = model.flop[side]
            if function is None:
                continue
            if (name, side) not in self.side_memo:
                self.side_memo[(name, side)] = list(self.pin_assignments(name, function))
            matching = [active for assignment, active in self.side_memo[(name, side)] if assignment.get(leaf) == value]
            if matching and all(matching):
                return state
        return None

    def closes(self, enable, leaf, value):
        """Whether a leaf at a value holds a gate enable low, directly or through the clears behind it."""
        leaves = self.cone(enable)
        fixed = {}
        for current in leaves:
            if current == leaf:
                fixed[current] = value
                continue
            register = self.leaf_register(current)
            if register is None:
                continue
            state = self.forced_state(register[0], leaf, value)
            if state is not None:
                fixed[current] = state if register[1] == "state" else 1 - state
        free = [current for current in leaves if current not in fixed]
        for combination in itertools.product((0, 1), repeat=len(free)):
            if self.net_value(enable, {**fixed, **dict(zip(free, combination))}, {}) != 0:
                return False
        return True

    def stops_root(self, leaf, value):
        """Whether a leaf at a value closes every clock gate of the processing root at once."""
        key = (leaf, value)
        if key not in self.stop_memo:
            self.stop_memo[key] = (bool(self.root_enables) and not self.root_ungated
                                   and all(self.closes(enable, leaf, value) for enable in self.root_enables))
        return self.stop_memo[key]

    def leaf_register(self, leaf):
        """Register and state value behind a leaf net, or None for a port or another driver."""
        driver = self.flat.driver.get(leaf)
        if driver is None:
            return None
        name, pin = driver
        model = self.flat.instances[name][0]
        if not model.flop or pin not in model.state_pins:
            return None
        return name, model.state_pins[pin]

    def free_running(self, name):
        """Whether a register's clock reaches it from a port through no clock gate."""
        model, pins = self.flat.instances[name]
        gates, ungated = set(), set()
        for pin in support(model.flop["clock"]):
            if pin in pins:
                more_gates, more_ungated = self.clock_gates(pins[pin])
                gates |= more_gates
                ungated |= more_ungated
        return not gates and bool(ungated)

    def next_states(self, name):
        if name not in self.next_memo:
            model, _ = self.flat.instances[name]
            self.next_memo[name] = list(self.pin_assignments(name, model.flop["next"]))
        return self.next_memo[name]

    def leads(self, leaf, value):
        """Register of the target's clear that a leaf at a value sets, at its next edge, to assert the target.

        The leaf must be a register on the same free-running clock, so that the edge always comes."""
        register = self.leaf_register(leaf)
        if register is None:
            return None
        clocks = self.register_clocks(register[0])
        for current in self.target_leaves:
            held = self.leaf_register(current)
            if held is None or held[0] == self.target:
                continue
            name, side = held
            if self.flat.clear_pins(name) or self.register_clocks(name) != clocks or not self.free_running(name):
                continue
            for asserting in (0, 1):
                if not self.forces_target(current, asserting):
                    continue
                state = asserting if side == "state" else 1 - asserting
                following = [loaded for assignment, loaded in self.next_states(name) if assignment.get(leaf) == value]
                if following and all(loaded == state for loaded in following):
                    return name
        return None

    def literal_now(self, leaf, value):
        """Whether a leaf at a value asserts the target at once or at the next edge, as (ok, reason, ahead)."""
        if self.forces_target(leaf, value):
            return True, f"{self.describe(leaf)}={value} clears {base_name(self.target)} at once", False
        if self.stops_root(leaf, value):
            return True, f"{self.describe(leaf)}={value} stops the processing root at once", False
        register = self.leaf_register(leaf)
        if register is None:
            return False, f"{self.describe(leaf)}={value} does not assert {base_name(self.target)}", False
        name, side = register
        state = value if side == "state" else 1 - value
        if name == self.target:
            if state == 0:
                return True, f"{base_name(name)} asserted", False
            return False, f"{base_name(name)} released", False
        lead = self.leads(leaf, value)
        if lead:
            return True, (f"{self.describe(leaf)}={value} sets {base_name(lead)} to assert {base_name(self.target)} "
                          f"at the next edge"), True
        return None

    def literal(self, leaf, value):
        """Whether a leaf at a value holds only while, or synchronously after, the processing crossing reset asserts.

        Returns (holds, synchronous stages, reason, ahead, held). Ahead means that the target asserts only
        at the next edge of the leaf's clock, and held that the leaf can keep the value after the target
        is released."""
        now = self.literal_now(leaf, value)
        if now is not None:
            ok, reason, ahead = now
            return ok, [], reason, ahead, False
        name, side = self.leaf_register(leaf)
        state = value if side == "state" else 1 - value
        ok, stages, reason, held = self.covered(name, state)
        return ok, stages, reason, False, held

    def holds_own(self, name, state, assignment):
        """Whether an assignment finds a register's own output at the state."""
        for leaf, value in assignment.items():
            register = self.leaf_register(leaf)
            if register == (name, "state") and value == state or register == (name, "inverse") and value != state:
                return True
        return False

    def forces(self, name, state, leaf, value):
        """Whether a leaf at a value loads a register with the state at every edge, and nothing sets it back at once."""
        model, _ = self.flat.instances[name]
        opposite = model.flop["preset" if state == 0 else "clear"]
        if opposite is not None and constant_value(opposite, self.flat.known_inputs(name)) != 0:
            return False
        following = [loaded for assignment, loaded in self.next_states(name) if assignment.get(leaf) == value]
        return bool(following) and all(loaded == state for loaded in following)

    def covered(self, name, state):
        """Whether a register can enter a state only while, or synchronously after, the target asserts.

        Returns (holds, stages, reason, held). A load that finds the register's own output at the state
        already is no entry, and makes the register held: it can keep the state after the target is
        released. A held leaf is taken as a reason only where it loads the register at every edge, so
        that the register follows it into the state once, one stage after the leaf's own entry, and is
        held in turn. Any other loop through registers fails, and that failure is kept, which can only
        fail a clear that another order of the search would pass."""
        key = (name, state)
        if key in self.covered_memo:
            return self.covered_memo[key]
        if key in self.in_progress:
            return False, [], f"{base_name(name)}={state} depends on itself through other registers", False
        self.in_progress.add(key)
        model, pins = self.flat.instances[name]

        # Take the state at once from the clear or preset
        side = "clear" if state == 0 else "preset"
        ok, stages, reason, held = self.asserted_by(name, [side])
        result = (ok, stages, reason, held)

        # Take the state at a clock edge from the next-state logic
        if ok:
            clocks = ",".join(sorted(self.register_clocks(name)))
            for assignment, following in self.next_states(name):
                if following != state:
                    continue
                if self.holds_own(name, state, assignment):
                    held = True
                    continue
                ok, chain, reason, leaf_held = self.first_guarantee(assignment, ahead_allowed=True, loaded=(name, state))
                if not ok:
                    result = (False, [], f"{base_name(name)} loads {state} at an edge when "
                                         f"{self.show(assignment)}, and {reason}", False)
                    break
                held = held or leaf_held
                stages = max(stages, [clocks] + chain, key=len)
                self.notes.append(f"{base_name(name)} loads {state} at an {clocks} edge only when "
                                  f"{self.show(assignment)}: {reason}")
            else:
                result = (True, stages, f"{base_name(name)}={state} follows it through {len(stages)} stages"
                          f"{', and is held' if held else ''}", held)
        self.in_progress.discard(key)
        self.covered_memo[key] = result
        return result

    def asserted_by(self, name, sides):
        """Whether the clear or preset of a register asserts only while the target is asserted.

        Returns (holds, stages, reason, held), where held means that the clear can stay asserted after
        the target is released. A clear that stays asserted adds no new assertion."""
        model, pins = self.flat.instances[name]
        stages = []
        held = False
        for side in sides:
            function = model.flop[side]
            if function is None:
                continue
            for assignment, active in self.pin_assignments(name, function):
                if not active:
                    continue
                ok, chain, reason, leaf_held = self.first_guarantee(assignment, ahead_allowed=False)
                if not ok:
                    return False, [], (f"{base_name(name)} has its {side} asserted when {self.show(assignment)}, "
                                       f"and {reason}"), False
                held = held or leaf_held
                stages = max(stages, chain, key=len)
                self.notes.append(f"{base_name(name)} has its {side} asserted only when {self.show(assignment)}: "
                                  f"{reason}")
        return True, stages, "", held

    def first_guarantee(self, assignment, ahead_allowed, loaded=None):
        """The shortest reason in an assignment why the target is asserted, or why none holds.

        Returns (holds, stages, reason, held). Reasons that need no register's history are taken first.
        A clear that asserts at once may not rest on a leaf that asserts the target only at the next
        edge, and a register that loads a state may rest on a held leaf only if the leaf forces the load."""
        last = "no input of the cone asserts it"
        for leaf, value in assignment.items():
            now = self.literal_now(leaf, value)
            if now is None:
                continue
            ok, reason, ahead = now
            if ok and ahead and not ahead_allowed:
                last = f"{reason}, after the clear"
            elif ok:
                return True, [], reason, False
            else:
                last = reason
        best = None
        for leaf, value in assignment.items():
            if self.literal_now(leaf, value) is not None:
                continue
            ok, chain, reason, _, held = self.literal(leaf, value)
            if ok and held and loaded and not self.forces(*loaded, leaf, value):
                last = (f"{self.describe(leaf)}={value} can hold after {base_name(self.target)} is released, and "
                        f"does not force {base_name(loaded[0])} to {loaded[1]}")
            elif ok and (best is None or len(chain) < len(best[1])):
                best = (True, chain, reason, held)
            elif not ok:
                last = reason
        return best if best else (False, [], last, False)

    def describe(self, net):
        driver = self.flat.driver.get(net)
        if driver is None:
            return net
        return f"{base_name(driver[0])}/{driver[1]}"

    def show(self, assignment):
        if not assignment:
            return "its input is constant"
        return ", ".join(f"{self.describe(leaf)}={value}" for leaf, value in assignment.items())

    # Fault 5: sample registers that processing registers read
    def crossing_sources(self):
        registers = [name for name, (model, _) in self.flat.instances.items() if model.flop]
        domain = {name: self.register_clocks(name) for name in registers}
        readers = {}
        reach_memo = {}

        def reaches(net, depth=0):
            if net in reach_memo:
                return reach_memo[net]
            reach_memo[net] = None
            found = None
            for name, pin in self.flat.loads.get(net, []):
                model, pins = self.flat.instances[name]
                if model.combinational:
                    for output in self.flat.arcs(name, pin):
                        found = found or reaches(pins[output], depth + 1)
                elif pin not in model.clock_pins and self.pin_clocks(name, pin) & PROCESSING_CLOCKS:
                    found = found or f"{name}/{pin}"
                if found:
                    break
            reach_memo[net] = found
            return found

        for name in registers:
            if domain[name] != {"sclk"}:
                continue
            model, pins = self.flat.instances[name]
            for output in model.state_pins:
                if output in pins and pins[output] not in self.values:
                    reader = reaches(pins[output])
                    if reader:
                        readers[name] = reader
        return domain, readers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-netlist", help="tile netlist, by default synth.v of the build folder")
    parser.add_argument("--channel-netlist", help="channel netlist, by default synth.v of the build folder")
    parser.add_argument("--crossings", default=str(CROSSINGS), help="sign-off configuration with the crossing list")
    parser.add_argument("--reconnect", action="append", default=[], metavar="PATTERN/PIN=NET",
                        help="move the pin of every instance that matches the pattern to a tile net (a bad input)")
    args = parser.parse_args()

    tile = Path(args.tile_netlist or BUILD / "ttd_tile" / "synth.v")
    channel = Path(args.channel_netlist or BUILD / "ttd_channel" / "synth.v")
    print(f"reset order of the processing domain in {tile} with {channel} under every channel instance")
    print(grade_summary())
    failures = []
    for path in [tile, channel] + LIBERTY:
        if not path.exists():
            verdict("reset order", [f"no file {path}"])

    # Link the tile with its channels
    moves = []
    for text in args.reconnect:
        match = re.match(r"(.+)/(\w+)=(\S+)$", text)
        if not match:
            verdict("reset order", [f"cannot read --reconnect {text}"])
        moves.append(match.groups())
    start = time.time()
    try:
        cells = read_cells(LIBERTY)
        flat = FlatNetlist(cells, tile, channel, reconnect=moves)
    except (LibertyError, NetlistError, KeyError, re.error) as error:
        verdict("reset order", [f"cannot read the netlists: {error}"])
    for (pattern, pin, net), count in zip(moves, flat.moved):
        print(f"bad input: {count} pins {pin} of instances matching {pattern} moved to {net}")
        if count == 0:
            verdict("reset order", [f"--reconnect {pattern}/{pin} matches no pin"])
    print(f"linked {len(flat.instances)} cells, {len(flat.blocks)} channels ({', '.join(flat.blocks)}), "
          f"{len(flat.inputs)} input bits, in {time.time() - start:.1f} s")
    if len(flat.blocks) != 4:
        failures.append(f"the tile holds {len(flat.blocks)} channel instances, planned 4")
    order = ResetOrder(flat)
    print(f"test_mode and scan_en held at 0 as in modes W and N, {len(order.values)} constant nets")

    # Find the coefficient SRAM write pins
    macros = sorted(name for name in flat.instances if COEFFICIENT_SRAM.match(name))
    endpoints = {(name, pin) for name in macros for pin in flat.instances[name][1] if WRITE_PIN.match(pin)}
    constant = {(name, pin) for name, pin in endpoints if flat.instances[name][1][pin] in order.values}
    print(f"coefficient SRAMs: {', '.join(macros)}; {len(endpoints)} write pins, {len(constant)} of them tied")
    if len(macros) != 4:
        failures.append(f"{len(macros)} coefficient SRAMs found, planned 4")

    # Trace every input through logic and clears to the write pins
    print("[fault 4] inputs that reach a coefficient SRAM write pin through logic and asynchronous clears")
    paths = order.port_paths(endpoints - constant)
    by_port = {}
    for port, name, pin, steps in paths:
        by_port.setdefault(port, []).append((name, pin, steps))
    if not by_port:
        print(f"  none of the {len(flat.inputs)} input bits reaches any of the {len(endpoints - constant)} pins")
    for port, hits in sorted(by_port.items()):
        name, pin, steps = hits[0]
        pins = sorted({f"{hit_name.split('/')[0]}" for hit_name, _, _ in hits})
        print(f"  {port} reaches {len(hits)} write pins in {', '.join(pins)}")
        print(f"    for example {port} -> " + " -> ".join(step for step in steps if step != ".")
              + f"  ({steps.count('.')} gates)")
        failures.append(f"fault 4: {port} reaches {len(hits)} coefficient SRAM write pins through asynchronous "
                        f"clears, such as {name}/{pin}")

    # Show where prst_n ends
    prst = flat.find("prst_n")
    loads = sorted(f"{base_name(name)}/{pin}" for name, pin in flat.loads.get(prst, []))
    print(f"  prst_n drives {len(loads)} pins: {', '.join(loads[:8])}{' ...' if len(loads) > 8 else ''}")

    # Find the sample registers that the processing side reads
    print("[fault 5] clears of the sample registers that processing registers read")
    try:
        domain, readers = order.crossing_sources()
        target = order.prepare_target()
        gates, ungated = order.prepare_root()
    except Undecided as error:
        verdict("reset order", failures + [f"fault 5: undecided: {error}"])
    counts = {}
    for clocks in domain.values():
        key = ",".join(sorted(clocks)) or "none"
        counts[key] = counts.get(key, 0) + 1
    print("  registers by clock root: " + "; ".join(f"{key} {count}" for key, count in sorted(counts.items())))
    print(f"  {len(readers)} sclk registers are read by pclk registers")
    print(f"  the clock of {base_name(target)} passes the gates {', '.join(gates) or 'none'}"
          f"{', and reaches ' + ', '.join(ungated) + ' without a gate' if ungated else ''}; a clear must assert "
          f"only while {base_name(target)} is asserted or every gate is held closed")

    # Leave out the reset synchronizer outputs, whose crossing is the reset's own
    crossings = tomllib.loads(Path(args.crossings).read_text()).get("crossing", [])
    reset_names = {name for crossing in crossings if crossing.get("scheme") == "reset" for name in crossing["from"]}
    data_names = {name for crossing in crossings if crossing.get("scheme") != "reset" for name in crossing["from"]}
    checked = {}
    for name, reader in sorted(readers.items()):
        if base_name(name) in reset_names:
            print(f"  {base_name(name)} is a reset crossing of the list, read by {reader}, left out")
            continue
        checked[name] = reader

    # Compare the crossings of the netlist with the list
    listed = {}
    for name in checked:
        match = next((entry for entry in data_names if base_name(name) == entry
                      or base_name(name).startswith(entry + "[") or base_name(name).startswith(entry + ".")), None)
        listed.setdefault(match, []).append(name)
    for entry in sorted(data_names):
        sample = [name for name in domain if domain[name] == {"sclk"} and (base_name(name) == entry or
                  base_name(name).startswith(entry + "["))]
        if sample and entry not in listed:
            failures.append(f"fault 5: the crossing list names {entry}, and no pclk register reads it in the netlist")
    if None in listed:
        units = sorted({unit_of(name) for name in listed[None]})
        print(f"  read by pclk registers and not in the crossing list: {', '.join(units)}")

    # Judge each clear net once
    groups = {}
    for name in checked:
        model, pins = flat.instances[name]
        clear_pins = flat.clear_pins(name)
        key = tuple(sorted(pins[pin] for pin in clear_pins))
        groups.setdefault(key, []).append(name)
    window = RESET_NS - sum(edges * PERIODS[clock] for clock, edges in STOP_EDGES.items())
    slowest = {"sclk": max(PERIODS["sclk_w"], PERIODS["sclk_n"]), "pclk_w": PERIODS["pclk_w"],
               "pclk_n": PERIODS["pclk_n"]}
    print(f"  {len(checked)} registers in {len(groups)} groups by clear net; a clear that follows "
          f"{base_name(target)} through sclk stages must assert within {window:.2f} ns")
    print(f"  {'count':>5s} {'clear net':28s} {'verdict':8s} {'stages':12s} registers")
    for key, names in sorted(groups.items(), key=lambda item: unit_of(item[1][0])):
        units = sorted({unit_of(name) for name in names})
        label = ", ".join(units) if len(units) <= 3 else f"{units[0]} and {len(units) - 1} more"
        net = ",".join(order.describe(net) for net in key) or "none"
        if not key:
            print(f"  {len(names):5d} {net:28s} {'no clear':8s} {'':12s} {label}")
            continue
        order.notes = []
        try:
            ok, stages, reason, _ = order.asserted_by(names[0], ["clear", "preset"])
        except Undecided as error:
            failures.append(f"fault 5: {base_name(names[0])}: undecided: {error}")
            continue
        delay = sum(max(slowest.get(clock, 0.0) for clock in stage.split(",")) for stage in stages)
        shown = " ".join(stages) if stages else "at once"
        print(f"  {len(names):5d} {net[:28]:28s} {'PASS' if ok else 'FAIL':8s} {shown:12s} {label}")
        if not ok:
            print(f"    {reason}")
            failures.append(f"fault 5: the clear of {label} ({len(names)} registers, read by "
                            f"{base_name(checked[names[0]].rsplit('/', 1)[0])}) can assert while "
                            f"{base_name(target)} is released and the processing root runs: {reason}")
        elif delay > window:
            failures.append(f"fault 5: the clear of {label} follows {base_name(target)} through {len(stages)} stages, "
                            f"{delay:.2f} ns, longer than {window:.2f} ns")
        else:
            for note in dict.fromkeys(order.notes):
                print(f"    {note}")
        for unit in units:
            print(f"    {unit}: {sum(unit_of(name) == unit for name in names)} registers")
    verdict(f"reset order at grade {GRADE}", failures)


if __name__ == "__main__":
    sys.exit(main())
