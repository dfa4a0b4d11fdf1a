#!/usr/bin/env python3
"""Pins of a LEF macro by die edge."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

LEVELS = {"ttd_tile": "tile", "ttd_channel": "channel"}
SIDES = ["west", "east", "north", "south"]
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthrough"}
SUPPLY_USES = {"POWER": "power", "GROUND": "ground"}
TOUCH_UM = 0.001

# Blocks of the library level that end with END and their own name
NAMED_BLOCKS = {"SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "MACRO"}
# Blocks of the library level that end with END and their keyword
KEYWORD_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT"}


class LefError(Exception):
    pass


class Tokens:
    """Words of a LEF file with their line numbers, comments removed."""

    def __init__(self, path):
        self.path = path
        self.words = []
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            line = line.split("#", 1)[0]
            self.words += [(word, number) for word in line.replace(";", " ; ").split()]
        self.position = 0
        self.last_line = 0

    def peek(self):
        if self.position >= len(self.words):
            return None
        return self.words[self.position][0]

    def take(self, inside):
        if self.position >= len(self.words):
            raise LefError(f"{self.path}: the file ends inside {inside}")
        word, self.last_line = self.words[self.position]
        self.position += 1
        return word

    def statement(self, inside):
        """Words up to the next semicolon, which is consumed."""
        words = []
        while True:
            word = self.take(inside)
            if word == ";":
                return words
            words.append(word)

    def fail(self, message):
        raise LefError(f"{self.path} line {self.last_line}: {message}")


def number(text, tokens):
    try:
        return float(text)
    except ValueError:
        tokens.fail(f"'{text}' is not a number")


def read_geometry(tokens, inside):
    """Shapes of a PORT or OBS block as (layer, x0, y0, x1, y1), up to its bare END."""
    shapes = []
    layer = None
    width = 0.0
    while True:
        word = tokens.take(inside)
        if word == "END":
            return shapes
        words = tokens.statement(inside)
        if word == "LAYER":
            if not words:
                tokens.fail(f"LAYER without a name in {inside}")
            layer = words[0]
        elif word == "WIDTH":
            if len(words) != 1:
                tokens.fail(f"cannot parse WIDTH in {inside}")
            width = number(words[0], tokens)
        elif word in ("RECT", "POLYGON", "PATH"):
            if layer is None:
                tokens.fail(f"{word} before any LAYER in {inside}")
            if words and words[0] == "MASK":
                words = words[2:]
            if words and words[0] == "ITERATE":
                tokens.fail(f"{word} ITERATE in {inside} is not read")
            values = [number(value, tokens) for value in words]
            if word == "RECT" and len(values) != 4:
                tokens.fail(f"RECT with {len(values)} numbers in {inside}")
            if word == "POLYGON" and (len(values) < 6 or len(values) % 2):
                tokens.fail(f"POLYGON with {len(values)} numbers in {inside}")
            if word == "PATH" and (len(values) < 2 or len(values) % 2):
                tokens.fail(f"PATH with {len(values)} numbers in {inside}")
            xs, ys = values[0::2], values[1::2]
            # A path reaches half its width beyond its points
            half = width / 2 if word == "PATH" else 0.0
            shapes.append((layer, min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half))


def read_pin(tokens, name):
    pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": []}
    inside = f"PIN {name}"
    while True:
        word = tokens.take(inside)
        if word == "END":
            closing = tokens.take(inside)
            if closing != name:
                tokens.fail(f"END {closing} inside {inside}")
            return pin
        if word == "PORT":
            if tokens.peek() == "CLASS":
                tokens.take(inside)
                tokens.statement(inside)
            pin["shapes"] += read_geometry(tokens, inside)
            continue
        words = tokens.statement(inside)
        if word == "DIRECTION":
            if not words or words[0] not in DIRECTIONS:
                tokens.fail(f"unknown DIRECTION {' '.join(words)} in {inside}")
            pin["direction"] = words[0]
        elif word == "USE":
            if not words:
                tokens.fail(f"USE without a value in {inside}")
            pin["use"] = words[0]


def read_macro(tokens, name):
    macro = {"name": name, "origin": (0.0, 0.0), "size": None, "pins": [], "obstructions": []}
    inside = f"MACRO {name}"
    while True:
        word = tokens.take(inside)
        if word == "END":
            closing = tokens.take(inside)
            if closing != name:
                tokens.fail(f"END {closing} inside {inside}")
            return macro
        if word == "PIN":
            macro["pins"].append(read_pin(tokens, tokens.take(inside)))
            continue
        if word == "OBS":
            macro["obstructions"] += read_geometry(tokens, f"the OBS of {name}")
            continue
        words = tokens.statement(inside)
        if word == "SIZE":
            if len(words) != 3 or words[1] != "BY":
                tokens.fail(f"cannot parse SIZE {' '.join(words)}")
            macro["size"] = (number(words[0], tokens), number(words[2], tokens))
        elif word == "ORIGIN":
            if len(words) != 2:
                tokens.fail(f"cannot parse ORIGIN {' '.join(words)}")
            macro["origin"] = (number(words[0], tokens), number(words[1], tokens))


def skip_block(tokens, closing, inside):
    while True:
        if tokens.take(inside) == "END" and tokens.peek() == closing:
            tokens.take(inside)
            return


def read_lef(path):
    """Every macro of a LEF file, with its pins and obstructions."""
    tokens = Tokens(path)
    macros = {}
    while tokens.peek() is not None:
        word = tokens.take("the library")
        if word == "END":
            if tokens.peek() == "LIBRARY":
                break
            tokens.fail(f"END {tokens.peek()} outside any block")
        if word == "MACRO":
            name = tokens.take("the library")
            macros[name] = read_macro(tokens, name)
        elif word in NAMED_BLOCKS:
            name = tokens.take("the library")
            skip_block(tokens, name, f"{word} {name}")
        elif word in KEYWORD_BLOCKS:
            skip_block(tokens, word, word)
        else:
            tokens.statement(f"the {word} statement")
    if not macros:
        raise LefError(f"{path}: no MACRO found")
    return macros


def outline(macro):
    if macro["size"] is None:
        raise LefError(f"MACRO {macro['name']} has no SIZE")
    width, height = macro["size"]
    x0, y0 = -macro["origin"][0], -macro["origin"][1]
    return x0, y0, x0 + width, y0 + height


def edge_distances(shape, box):
    _, x0, y0, x1, y1 = shape
    return {"west": x0 - box[0], "east": box[2] - x1, "north": box[3] - y1, "south": y0 - box[1]}


def side_of(pin, box):
    """Edge that one of the pin's shapes touches, or else the nearest edge of any shape."""
    best = None
    for shape in pin["shapes"]:
        distances = edge_distances(shape, box)
        for side in SIDES:
            if best is None or distances[side] < best[0] - TOUCH_UM:
                best = (distances[side], side)
    return best[1]


def covers(shape, box):
    return all(abs(distance) <= TOUCH_UM for distance in edge_distances(shape, box).values())


def edges_touched(shapes, box):
    touched = set()
    for shape in shapes:
        distances = edge_distances(shape, box)
        touched |= {side for side in SIDES if abs(distances[side]) <= TOUCH_UM}
    return [side for side in SIDES if side in touched]


def layer_key(layer):
    match = re.fullmatch(r"(Top)?Metal(\d+)", layer)
    if match:
        return (0, 1 if match.group(1) else 0, int(match.group(2)), layer)
    return (1, 0, 0, layer)


def layers_of(shapes):
    return sorted({shape[0] for shape in shapes}, key=layer_key)


def bit_ranges(bits):
    """Bits as descending runs, for example 19:16,3:0."""
    runs = []
    for bit in sorted(bits, reverse=True):
        if runs and runs[-1][1] == bit + 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    return ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in runs)


def group_buses(pins, box):
    """Signal pins merged into one row per bus, side and direction."""
    rows = defaultdict(lambda: {"bits": [], "shapes": [], "single": False})
    for pin in pins:
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        bus, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        row = rows[(side_of(pin, box), bus, pin["direction"])]
        row["shapes"] += pin["shapes"]
        if bit is None:
            row["single"] = True
        else:
            row["bits"].append(bit)
    for (side, bus, direction), row in rows.items():
        if row["single"] and row["bits"]:
            raise LefError(f"pin {bus} is both a bus and a single pin on the {side} edge")
        name = bus if row["single"] else f"{bus}[{bit_ranges(row['bits'])}]"
        row.update(side=side, name=name, direction=DIRECTIONS[direction], count=len(row["bits"]) or 1)
    return list(rows.values())


def span(row, box):
    """Extent of a row's shapes along its edge, and the key that orders rows along it."""
    if row["side"] in ("west", "east"):
        low = min(shape[2] for shape in row["shapes"])
        high = max(shape[4] for shape in row["shapes"])
        return f"y {low - box[1]:.2f} to {high - box[1]:.2f}", -high
    low = min(shape[1] for shape in row["shapes"])
    high = max(shape[3] for shape in row["shapes"])
    return f"x {low - box[0]:.2f} to {high - box[0]:.2f}", low


def list_table(caption, header, rows, widths=None):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def listing(words, conjunction="and"):
    return words[0] if len(words) == 1 else ", ".join(words[:-1]) + f" {conjunction} " + words[-1]


def fragment(macro, box, rows, supplies, lef_path):
    noun = LEVELS.get(macro["name"], macro["name"])
    try:
        shown = Path(lef_path).resolve().relative_to(ROOT)
    except ValueError:
        shown = Path(lef_path)
    lines = [f".. Generated by scripts/pins_by_side.py from the routed {noun}'s LEF ({shown}).",
             "   Do not edit by hand.", ""]

    width, height = macro["size"]
    blocked = [layer for layer in layers_of(macro["obstructions"])
               if any(shape[0] == layer and covers(shape, box) for shape in macro["obstructions"])]
    sentence = (f"The abstract of ``{macro['name']}`` is {width:.2f} x {height:.2f} um, and the spans below "
                "are measured from its lower left corner.")
    if blocked:
        sentence += f" It blocks {listing(blocked)} over the whole outline, so only the pin shapes can be reached."
    lines += [sentence, ""]

    # Signal tables, one per edge
    header = ["Pins", "Direction", "Bits", "Layer", "Span along the edge (um)"]
    empty = []
    for side in SIDES:
        on_side = [row for row in rows if row["side"] == side]
        if not on_side:
            empty.append(side)
            continue
        on_side.sort(key=lambda row: (span(row, box)[1], row["name"]))
        body = [[f"``{row['name']}``", row["direction"], str(row["count"]), ", ".join(layers_of(row["shapes"])),
                 span(row, box)[0]] for row in on_side]
        pins = sum(row["count"] for row in on_side)
        lines += list_table(f"Signal pins on the {side} edge ({pins})", header, body, [34, 12, 8, 16, 30])
    if empty:
        lines += [f"No signal pin lies on the {listing(empty, 'or')} edge.", ""]

    # Supply pins
    body = []
    for pin in supplies:
        layers = []
        for layer in layers_of(pin["shapes"]):
            shapes = [shape for shape in pin["shapes"] if shape[0] == layer]
            touched = edges_touched(shapes, box)
            reach = f", reaching the {listing(touched)} edge{'s' if len(touched) > 1 else ''}" if touched else ""
            layers.append(f"{layer} ({len(shapes)} shapes{reach})")
        body.append([f"``{pin['name']}``", SUPPLY_USES[pin["use"]], "; ".join(layers)])
    lines += list_table("Supply pins", ["Pin", "Use", "Shapes by layer"], body, [15, 15, 70])
    return "\n".join(lines).rstrip("\n") + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="LEF file of the routed level")
    parser.add_argument("--macro", help="macro to read, when the file holds more than one")
    parser.add_argument("--output", help="reStructuredText fragment to write, standard output if not given")
    args = parser.parse_args()

    try:
        print(f"[pins] reading {args.lef}", file=sys.stderr)
        macros = read_lef(args.lef)
        if args.macro:
            if args.macro not in macros:
                raise LefError(f"{args.lef}: no MACRO {args.macro}, only {', '.join(sorted(macros))}")
            macro = macros[args.macro]
        elif len(macros) == 1:
            macro = next(iter(macros.values()))
        else:
            raise LefError(f"{args.lef}: {len(macros)} macros, name one with --macro")
        box = outline(macro)
        print(f"[pins] {macro['name']}: {len(macro['pins'])} pins, "
              f"{box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um", file=sys.stderr)

        # Check every pin before sorting
        supplies = [pin for pin in macro["pins"] if pin["use"] in SUPPLY_USES]
        signals = [pin for pin in macro["pins"] if pin["use"] not in SUPPLY_USES]
        for pin in macro["pins"]:
            if not pin["shapes"]:
                raise LefError(f"pin {pin['name']} of {macro['name']} has no shape")
        for pin in signals:
            if pin["direction"] is None:
                raise LefError(f"pin {pin['name']} of {macro['name']} has no DIRECTION")
        if not signals:
            raise LefError(f"{macro['name']} has no signal pin")
        print(f"pass  {macro['name']}: every pin has a shape and every signal pin a direction", file=sys.stderr)

        rows = group_buses(signals, box)
        for side in SIDES:
            on_side = [row for row in rows if row["side"] == side]
            print(f"[pins] {side}: {sum(row['count'] for row in on_side)} pins in {len(on_side)} rows",
                  file=sys.stderr)
        print(f"[pins] supply: {', '.join(pin['name'] for pin in supplies) or 'none'}", file=sys.stderr)
        text = fragment(macro, box, rows, supplies, args.lef)
    except (LefError, OSError) as error:
        print(f"FAIL  {error}", file=sys.stderr)
        return 1

    if args.output:
        Path(args.output).write_text(text)
        print(f"[pins] wrote {args.output}", file=sys.stderr)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
