"""Settings of the flow, as read from its Tcl files."""

import re
from pathlib import Path

FLOW_DIR = Path(__file__).resolve().parent


def read_settings(path):
    """Return the plain 'set name value' lines of a Tcl settings file."""
    values = {}
    text = Path(path).read_text()
    for name, braced, plain in re.findall(
            r"^set\s+(\w+)\s+(?:\{(.*?)\}|(\S+))", text, re.M | re.S):
        if not plain:
            values[name] = braced.split()
            continue
        try:
            values[name] = float(plain)
        except ValueError:
            values[name] = plain
    return values


def level_settings(level):
    return read_settings(FLOW_DIR / f"{level}.tcl")


def liberty_areas(path):
    """Return the area of every cell of a Liberty file."""
    text = Path(path).read_text()
    pattern = r'cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)'
    return {name: float(area) for name, area in re.findall(pattern, text)}


def netlist_cells(path):
    """Yield (cell, instance) for every instance of a structural netlist."""
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "wire", "assign", "inout", "endmodule"}
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) not in keywords:
            yield match.group(1), match.group(2).lstrip("\\")


def netlist_nets(path):
    """Yield (cell, instance, nets) for every instance of a structural netlist."""
    start = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "wire", "assign", "inout", "endmodule"}
    statement = None
    for line in Path(path).read_text().splitlines():
        if statement is None:
            match = start.match(line)
            if not match or match.group(1) in keywords:
                continue
            statement = [match.group(1), match.group(2).lstrip("\\"), line[match.end():]]
        else:
            statement[2] += " " + line
        if statement[2].rstrip().endswith(");"):
            nets = []
            for connection in re.findall(r"\.\w+\s*\((.*?)\)\s*[,)]", statement[2]):
                for net in re.split(r"[{},]", connection):
                    net = net.strip().lstrip("\\")
                    if net and not re.fullmatch(r"\d+'[bh][0-9a-fA-FxX]+", net):
                        nets.append(net)
            yield statement[0], statement[1], nets
            statement = None
