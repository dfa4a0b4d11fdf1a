#!/usr/bin/env python3
"""Layer resistance and capacitance of a routed level, fitted to its extracted parasitics."""

import argparse
import re
import sys
from pathlib import Path

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(?:TAPERRULE \S+ |STYLE \S+ )?\(([^)]*)\)((?:\s*\([^)]*\))*)")
VIA = re.compile(r"\)\s+(?!NEW|ROUTED|MASK|RECT|VIRTUAL)[A-Za-z]\w*")


def routed_nets(def_path):
    """Length of each routed net on each layer, in um, and its count of vias."""
    text = Path(def_path).read_text()
    start = text.index("\nNETS ")
    section = text[start:text.index("END NETS", start)]
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = {}
    for record in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)", record)
        if not match:
            continue
        lengths = dict.fromkeys(LAYERS, 0.0)
        for segment in SEGMENT.finditer(record):
            layer = segment.group(1)
            points = [segment.group(2)] + re.findall(r"\(([^)]*)\)", segment.group(3))
            previous = None
            for point in points:
                values = point.split()
                if len(values) < 2:
                    continue
                if previous is None:
                    x, y = int(values[0]), int(values[1])
                else:
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    if layer in lengths:
                        lengths[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / units
                previous = (x, y)
        nets[match.group(1).replace("\\", "")] = ([lengths[layer] for layer in LAYERS], len(VIA.findall(record)))
    return nets


def spef_nets(spef_path):
    """Total capacitance (pF) and summed resistance (ohm) of each net of a SPEF file."""
    names, capacitance, resistance = {}, {}, {}
    scale = {"C": 1.0, "R": 1.0}
    in_map = False
    net = section = None
    with open(spef_path) as spef:
        for line in spef:
            unit = re.match(r"\*([CR])_UNIT\s+(\S+)\s+(\S+)", line)
            if unit:
                factor = {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}[unit.group(3).upper()]
                scale[unit.group(1)] = float(unit.group(2)) * factor
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                fields = line.split(None, 1)
                if line.startswith("*") and len(fields) == 2:
                    names[fields[0]] = fields[1].strip().replace("\\", "")
                    continue
                if not line.strip():
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                _, key, total = line.split()
                net = names.get(key, key)
                capacitance[net] = float(total) * scale["C"]
                resistance[net] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                net = section = None
            elif net and section == "res":
                fields = line.split()
                if len(fields) == 4:
                    resistance[net] += float(fields[3]) * scale["R"]
    return capacitance, resistance


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--level", required=True)
    parser.add_argument("--shortest", type=float, default=20.0, help="shortest net fitted, um")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Pair each routed net with its extracted values
    print(f"layer_rc_fit: reading {args.def_file}")
    nets = routed_nets(args.def_file)
    print(f"layer_rc_fit: reading {args.spef_file}")
    capacitance, resistance = spef_nets(args.spef_file)
    rows, caps, resistances = [], [], []
    for name, (lengths, vias) in nets.items():
        if name in capacitance and sum(lengths) >= args.shortest:
            rows.append(lengths + [vias])
            caps.append(capacitance[name])
            resistances.append(resistance[name])
    if len(rows) < 1000:
        sys.exit(f"layer_rc_fit: only {len(rows)} nets pair up, the files do not match")
    matrix = np.array(rows)
    used = [index for index in range(len(LAYERS)) if matrix[:, index].sum() > 1000.0]

    # Fit capacitance on the layers alone, resistance on layers and vias
    cap_fit = np.linalg.lstsq(matrix[:, used], np.array(caps), rcond=None)[0]
    res_columns = used + [len(LAYERS)]
    res_fit = np.linalg.lstsq(matrix[:, res_columns], np.array(resistances), rcond=None)[0]
    error = np.median(np.abs(matrix[:, used] @ cap_fit - caps) / np.array(caps))
    print(f"layer_rc_fit: {len(rows)} nets, median capacitance error {100 * error:.1f}%")

    lines = [
        f"# Generated by scripts/layer_rc_fit.py (make layer-rc) from the routed {args.level} and its slow-corner",
        f"# extraction: {len(rows)} nets of {args.shortest:g} um and more, median capacitance error",
        f"# {100 * error:.1f}%. Values per um at the slow corner; resistance in kohm, capacitance in pF.",
        f"set layer_rc_fit_nets {len(rows)}",
        "set layer_rc_fit {",
    ]
    for position, index in enumerate(used):
        r_value = res_fit[position]
        c_value = cap_fit[position]
        if r_value <= 0 or c_value <= 0:
            print(f"layer_rc_fit: {LAYERS[index]} fitted to R {r_value:.4g}, C {c_value:.4g}, left out")
            continue
        lines.append(f"  {LAYERS[index]} {{{r_value / 1000:.4e} {c_value:.4e}}}")
        print(f"layer_rc_fit: {LAYERS[index]:10s} {r_value:.3f} ohm/um {1000 * c_value:.4f} fF/um")
    lines.append("}")
    lines.append(f"set via_resistance_fit {res_fit[-1] / 1000:.4e}")
    print(f"layer_rc_fit: via {res_fit[-1]:.2f} ohm")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"layer_rc_fit: wrote {args.output}")


if __name__ == "__main__":
    main()
