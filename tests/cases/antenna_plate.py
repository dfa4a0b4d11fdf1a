#!/usr/bin/env python3
"""Bad input for the antenna check: an inverter whose input carries a 40 x 40 um Metal2 plate.

Writes a GDS with the top cell antenna_plate: one sg13g2_inv_1 from the kit's
cell library, read at run time, a Via1 on its input pin A and a Metal2 plate
on that via, with no diode on the net. Its Metal2 ratio is thousands of times
the gate area, far over the limit of 200.
"""

import os
import sys

import klayout.db as db

KIT_GDS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds",
                       "sg13g2_stdcell.gds")
METAL1_TEXT = (8, 25)
VIA1 = (19, 0)
METAL2 = (10, 0)


def main(out):
    layout = db.Layout()
    layout.read(KIT_GDS)
    cell = layout.cell("sg13g2_inv_1")
    if cell is None:
        sys.exit("no sg13g2_inv_1 in the kit's GDS")
    labels = [shape.text for shape in cell.shapes(layout.layer(*METAL1_TEXT)).each() if shape.is_text()]
    pin = next((text for text in labels if text.string == "A"), None)
    if pin is None:
        sys.exit("sg13g2_inv_1 has no Metal1 label A")
    top = layout.create_cell("antenna_plate")
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
    x, y = pin.x, pin.y
    top.shapes(layout.layer(*VIA1)).insert(db.Box(x - 95, y - 95, x + 95, y + 95))
    top.shapes(layout.layer(*METAL2)).insert(db.Box(x - 200, y - 200, x + 40000, y + 40000))
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    layout.write(out, options)
    print(f"wrote {out}: sg13g2_inv_1 with a Metal2 plate of 40 x 40 um on input A")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: antenna_plate.py OUT.gds")
    main(sys.argv[1])
