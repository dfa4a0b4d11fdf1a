"""Flat gate netlist of the tile with the cell functions of its Liberty views."""

import itertools
import re
from pathlib import Path

# Liberty reading

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"((?:[^"\\]|\\.)*)"|([A-Za-z0-9_.$+\-]+(?:\[[^\]]*\])?)|(.)', re.S)


class LibertyError(Exception):
    pass


def liberty_tokens(text):
    """Tokens, and the positions of those that end a line."""
    tokens = []
    line_ends = set()
    for match in LIBERTY_TOKEN.finditer(text):
        string, word, mark = match.groups()
        if string is not None:
            tokens.append(("string", string))
        elif word is not None:
            tokens.append(("word", word))
        elif mark is not None:
            tokens.append(("mark", mark))
        elif "\n" in match.group(0) and tokens and not match.group(0).startswith("\\"):
            # Liberty lets a simple attribute end at the line end, as the SRAM views do
            line_ends.add(len(tokens) - 1)
    return tokens, line_ends


def read_liberty_groups(path):
    """The library group as nested (type, arguments, attributes, groups) tuples."""
    tokens, line_ends = liberty_tokens(Path(path).read_text())
    position = 0

    def value_at(index):
        return tokens[index][1] if index < len(tokens) else None

    def group_body():
        nonlocal position
        attributes = {}
        groups = []
        while position < len(tokens) and value_at(position) != "}":
            name = value_at(position)
            following = value_at(position + 1)
            if following == ":":
                position += 2
                words = []
                # A simple attribute may end at the line end without a semicolon
                while position < len(tokens) and value_at(position) != ";":
                    if value_at(position) in ("}", "{"):
                        raise LibertyError(f"{path}: attribute {name} has no value")
                    words.append(value_at(position))
                    position += 1
                    if position - 1 in line_ends:
                        break
                if value_at(position) == ";":
                    position += 1
                attributes[name] = " ".join(words)
            elif following == "(":
                position += 2
                arguments = []
                while value_at(position) != ")":
                    if value_at(position) != ",":
                        arguments.append(value_at(position))
                    position += 1
                position += 1
                if value_at(position) == "{":
                    position += 1
                    inner_attributes, inner_groups = group_body()
                    if value_at(position) != "}":
                        raise LibertyError(f"{path}: group {name} is not closed")
                    position += 1
                    groups.append((name, arguments, inner_attributes, inner_groups))
                else:
                    if value_at(position) == ";":
                        position += 1
                    attributes.setdefault(name, arguments)
            else:
                raise LibertyError(f"{path}: cannot read the statement at {name} {following}")
        return attributes, groups

    if value_at(0) != "library" or value_at(1) != "(":
        raise LibertyError(f"{path}: no library group")
    _, groups = group_body()
    return groups[0]


# Boolean functions of Liberty pins

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")


def parse_function(text):
    """A function as a tree of ('pin', name), ('const', value), ('not', a), ('and'|'or'|'xor', a, b)."""
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text):
        name, constant, mark = match.groups()
        if name:
            tokens.append(("pin", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif mark and not mark.isspace():
            tokens.append(("mark", mark))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def parse_or():
        nonlocal position
        left = parse_xor()
        while peek() in (("mark", "|"), ("mark", "+")):
            position += 1
            left = ("or", left, parse_xor())
        return left

    def parse_xor():
        nonlocal position
        left = parse_and()
        while peek() == ("mark", "^"):
            position += 1
            left = ("xor", left, parse_and())
        return left

    def parse_and():
        nonlocal position
        left = parse_not()
        while True:
            kind, value = peek()
            if (kind, value) in (("mark", "&"), ("mark", "*")):
                position += 1
                left = ("and", left, parse_not())
            elif kind in ("pin", "const") or (kind, value) in (("mark", "("), ("mark", "!")):
                left = ("and", left, parse_not())
            else:
                return left

    def parse_not():
        nonlocal position
        kind, value = peek()
        if (kind, value) == ("mark", "!"):
            position += 1
            return ("not", parse_not())
        if (kind, value) == ("mark", "("):
            position += 1
            inner = parse_or()
            if peek() != ("mark", ")"):
                raise LibertyError(f"function {text!r}: unbalanced parentheses")
            position += 1
            node = inner
        elif kind == "pin":
            position += 1
            node = ("pin", value)
        elif kind == "const":
            position += 1
            node = ("const", value)
        else:
            raise LibertyError(f"function {text!r}: cannot read {value!r}")
        while peek() == ("mark", "'"):
            position += 1
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise LibertyError(f"function {text!r}: cannot read past {tokens[position]}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def support(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(support(child) for child in tree[1:]))


class CellModel:
    """Pins and function of one Liberty cell: combinational, flip-flop, clock gate, tie or macro."""

    def __init__(self, name, attributes, groups):
        self.name = name
        self.inputs = set()
        self.outputs = {}
        self.buses = {}
        self.flop = None
        self.clock_gate = "clock_gating_integrated_cell" in attributes
        self.clock_pins = set()
        self.macro = False
        states = {}
        for kind, arguments, inner, inner_groups in groups:
            if kind in ("pin", "bus"):
                self._add_pin(kind, arguments[0], inner, inner_groups)
            elif kind == "ff":
                self.flop = {
                    "state": arguments[0], "inverse": arguments[1] if len(arguments) > 1 else None,
                    "clock": parse_function(inner["clocked_on"]),
                    "next": parse_function(inner["next_state"]),
                    "clear": parse_function(inner["clear"]) if "clear" in inner else None,
                    "preset": parse_function(inner["preset"]) if "preset" in inner else None,
                }
                states[arguments[0]] = "state"
                if len(arguments) > 1:
                    states[arguments[1]] = "inverse"
            elif kind == "memory":
                self.macro = True
        if attributes.get("is_macro_cell") == "true":
            self.macro = True
        self.state_pins = {}
        for pin, function in self.outputs.items():
            if self.flop and function is not None and function[0] == "pin" and function[1] in states:
                self.state_pins[pin] = states[function[1]]

    def _add_pin(self, kind, name, inner, inner_groups):
        direction = inner.get("direction", "").strip('"')
        if kind == "bus" or "[" in name:
            base = name.split("[")[0]
            self.buses[base] = direction
            for sub_kind, sub_arguments, sub_inner, _ in inner_groups:
                if sub_kind == "pin" and "direction" in sub_inner:
                    self.buses[base] = sub_inner["direction"].strip('"')
            return
        if inner.get("clock", "").strip('"') == "true":
            self.clock_pins.add(name)
        if direction == "input":
            self.inputs.add(name)
        elif direction == "output":
            function = inner.get("function")
            self.outputs[name] = parse_function(function.strip('"')) if function else None

    def direction(self, pin):
        if pin in self.inputs:
            return "input"
        if pin in self.outputs:
            return "output"
        return self.buses.get(pin.split("[")[0])

    @property
    def combinational(self):
        return not self.flop and not self.clock_gate and not self.macro and self.outputs and all(
            function is not None for function in self.outputs.values())


def read_cells(paths):
    cells = {}
    for path in paths:
        _, _, _, groups = read_liberty_groups(path)
        for kind, arguments, attributes, inner_groups in groups:
            if kind == "cell":
                name = arguments[0].strip('"')
                cells[name] = CellModel(name, attributes, inner_groups)
    return cells


# Structural Verilog reading

VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|(.)",
                           re.S)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def constant_bits(text):
    width, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise NetlistError(f"constant {text} has unknown bits")
    number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    width = int(width)
    return [f"1'b{(number >> index) & 1}" for index in range(width - 1, -1, -1)]


def read_verilog(path):
    """The modules of a structural netlist, each with its ports, instances and assigns."""
    tokens = []
    for match in VERILOG_TOKEN.finditer(Path(path).read_text()):
        escaped, constant, name, number, mark = match.groups()
        if escaped:
            tokens.append(("name", escaped[1:]))
        elif constant:
            tokens.append(("const", constant))
        elif name:
            tokens.append(("name", name))
        elif number:
            tokens.append(("number", number))
        elif mark:
            tokens.append(("mark", mark))
    position = 0
    modules = {}

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise NetlistError(f"{path}: the netlist ends early")
        token = tokens[position]
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{path}: expected {expected!r} and found {token[1]!r} (token {position})")
        position += 1
        return token

    def peek():
        return tokens[position][1] if position < len(tokens) else None

    def read_range():
        take("[")
        high = int(take()[1])
        take(":")
        low = int(take()[1])
        take("]")
        return high, low

    def read_expression(module):
        kind, value = take()
        if value == "{":
            bits = read_expression(module)
            while peek() == ",":
                take(",")
                bits += read_expression(module)
            take("}")
            return bits
        if kind == "const":
            return constant_bits(value)
        if kind != "name":
            raise NetlistError(f"{path}: cannot read the connection {value!r} in {module.name}")
        if peek() == "[":
            take("[")
            high = int(take()[1])
            if peek() == ":":
                take(":")
                low = int(take()[1])
                take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{value}[{high}]"]
        return module.bits(value)

    while position < len(tokens):
        kind, value = take()
        if value != "module":
            raise NetlistError(f"{path}: expected a module and found {value!r}")
        module = Module(take()[1])
        if peek() == "(":
            take("(")
            while peek() != ")":
                kind, value = take()
                if kind == "name":
                    module.ports.append(value)
            take(")")
        take(";")
        while peek() != "endmodule":
            kind, value = take()
            if value in ("input", "output", "inout", "wire"):
                span = read_range() if peek() == "[" else None
                names = [take()[1]]
                while peek() == ",":
                    take(",")
                    names.append(take()[1])
                take(";")
                for name in names:
                    if span:
                        module.ranges[name] = span
                    if value != "wire":
                        module.directions[name] = value
            elif value == "assign":
                left = read_expression(module)
                take("=")
                right = read_expression(module)
                take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns += list(zip(left, right))
            elif kind == "name":
                cell = value
                if peek() == "#":
                    raise NetlistError(f"{path}: parameters on instance of {cell} in {module.name}")
                instance = take()[1]
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = take()[1]
                    take("(")
                    pins[pin] = read_expression(module) if peek() != ")" else []
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((cell, instance, pins))
            else:
                raise NetlistError(f"{path}: cannot read {value!r} in {module.name}")
        take("endmodule")
        modules[module.name] = module
    return modules


# Flat graph

class FlatNetlist:
    """The tile with every channel instance linked in, as nets, cell pins and ports."""

    def __init__(self, cells, tile_path, channel_path, top="ttd_tile", block="ttd_channel", reconnect=()):
        self.cells = cells
        tile_modules = read_verilog(tile_path)
        channel_modules = read_verilog(channel_path)
        if top not in tile_modules:
            raise NetlistError(f"{tile_path}: no module {top}")
        if block not in channel_modules:
            raise NetlistError(f"{channel_path}: no module {block}")
        self.top = tile_modules[top]
        self.block = channel_modules[block]
        self.parent = {}
        self.instances = {}
        self.blocks = []
        self.inputs = [bit for port in self.top.ports if self.top.directions.get(port) == "input"
                       for bit in self.top.bits(port)]
        self.outputs = [bit for port in self.top.ports if self.top.directions.get(port) == "output"
                        for bit in self.top.bits(port)]
        self._add_module(self.top, "", {})
        self.moved = [self._reconnect(*move) for move in reconnect]
        self._index()

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # Keep constants and the upper level's names as the representative
            if second.startswith("1'b") or (second.count("/") < first.count("/") and not first.startswith("1'b")):
                first, second = second, first
            self.parent[second] = first

    def _add_module(self, module, prefix, port_nets):
        def net(name):
            if name.startswith("1'b"):
                return name
            return port_nets.get(name, prefix + name)

        for left, right in module.assigns:
            self.join(net(left), net(right))
        for cell, instance, pins in module.instances:
            if cell == self.block.name and not prefix:
                self.blocks.append(instance)
                connections = {}
                for port, bits in pins.items():
                    inner = self.block.bits(port)
                    if len(inner) != len(bits):
                        raise NetlistError(f"{instance}: port {port} has {len(inner)} bits and {len(bits)} connections")
                    connections.update({bit: net(outer) for bit, outer in zip(inner, bits)})
                self._add_module(self.block, f"{instance}/", connections)
                continue
            if cell not in self.cells and not any(pins.values()):
                continue
            if cell not in self.cells:
                raise NetlistError(f"{prefix}{instance}: cell {cell} is in no Liberty view read")
            model = self.cells[cell]
            flat = {}
            for pin, bits in pins.items():
                if len(bits) == 1:
                    flat[pin] = net(bits[0])
                elif len(bits) > 1:
                    for index, bit in enumerate(bits):
                        flat[f"{pin}[{len(bits) - 1 - index}]"] = net(bit)
            for pin in flat:
                if model.direction(pin) is None:
                    raise NetlistError(f"{prefix}{instance}: {cell} has no pin {pin}")
            self.instances[prefix + instance] = (model, flat)

    def _reconnect(self, pattern, pin, net):
        """Move a pin of every instance whose name matches to a net of the tile; returns the count."""
        expression = re.compile(pattern)
        moved = 0
        for name, (model, pins) in self.instances.items():
            if expression.search(name) and pin in pins:
                pins[pin] = net
                moved += 1
        return moved

    def _index(self):
        self.driver = {}
        self.loads = {}
        for name, (model, pins) in self.instances.items():
            for pin, net in list(pins.items()):
                net = self.find(net)
                pins[pin] = net
                if model.direction(pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.inputs = [self.find(bit) for bit in self.inputs]
        self.port_of = {net: net for net in self.inputs}

    def constants(self, fixed):
        """Constant value of every net, from ties, literal constants and the fixed input ports."""
        values = {}
        for net in list(self.loads) + list(self.driver):
            if net.startswith("1'b"):
                values[net] = int(net[3])
        for port, value in fixed.items():
            values[self.find(port)] = value
        work = list(values)
        for name, (model, pins) in self.instances.items():
            if model.combinational and not any(pin in model.inputs for pin in pins):
                for pin, function in model.outputs.items():
                    if pin in pins and function[0] == "const":
                        values[pins[pin]] = function[1]
                        work.append(pins[pin])
        while work:
            net = work.pop()
            for name, _ in self.loads.get(net, []):
                model, pins = self.instances[name]
                if not model.combinational:
                    continue
                known = {pin: values[pins[pin]] for pin in model.inputs if pin in pins and pins[pin] in values}
                for pin, function in model.outputs.items():
                    if pin not in pins or pins[pin] in values:
                        continue
                    value = constant_value(function, known)
                    if value is not None:
                        values[pins[pin]] = value
                        work.append(pins[pin])
        self.values = values
        return values

    def known_inputs(self, name):
        model, pins = self.instances[name]
        return {pin: self.values[net] for pin, net in pins.items()
                if model.direction(pin) == "input" and net in self.values}

    def arcs(self, name, pin):
        """Output pins of a combinational cell that depend on one input under the constants."""
        model, pins = self.instances[name]
        known = self.known_inputs(name)
        return [output for output, function in model.outputs.items()
                if output in pins and pins[output] not in self.values and depends(function, pin, known)]

    def clear_pins(self, name):
        """Pins whose asserted value sets or clears a flip-flop at once, unless held inactive."""
        model, pins = self.instances[name]
        if not model.flop:
            return set()
        known = self.known_inputs(name)
        found = set()
        for side in ("clear", "preset"):
            function = model.flop[side]
            if function is not None and constant_value(function, known) != 0:
                found |= {pin for pin in support(function) if depends(function, pin, known)}
        return found


_DEPENDS = {}


def depends(function, pin, known):
    """Whether a function changes with one pin for some value of the free pins."""
    key = (id(function), pin, tuple(sorted(known.items())))
    if key not in _DEPENDS:
        free = sorted(support(function) - set(known) - {pin})
        result = False
        if pin in support(function) and pin not in known:
            for combination in itertools.product((0, 1), repeat=len(free)):
                values = {**known, **dict(zip(free, combination))}
                if evaluate(function, {**values, pin: 0}) != evaluate(function, {**values, pin: 1}):
                    result = True
                    break
        _DEPENDS[key] = result
    return _DEPENDS[key]


def constant_value(function, known):
    """The value of a function under the known pins, or None where it still varies."""
    free = sorted(support(function) - set(known))
    if len(free) > 12:
        return None
    seen = set()
    for combination in itertools.product((0, 1), repeat=len(free)):
        seen.add(evaluate(function, {**known, **dict(zip(free, combination))}))
        if len(seen) > 1:
            return None
    return seen.pop()
