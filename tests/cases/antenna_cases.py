#!/usr/bin/env python3
"""Writes the two layouts that scripts/antenna_gds.sh --self-test runs on (generated at run time; no kit
cell is stored in the repository).

long_wire.gds: an inverter whose input carries a 300 um Metal2 wire, 0.4 um wide (120 um2 over a gate of
0.2418 um2, a cumulative Metal2 ratio near 500), with no diode. The check must fail on it.
protected.gds: the same wire with an antenna diode beside the inverter, joined to the wire on Metal2. The
check must pass on it.

Usage: antenna_cases.py KIT_STDCELL_GDS OUTPUT_FOLDER
"""
import os
import sys

import klayout.db as db

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)


def via_stack(top, layout, x, y):
    """A Via1 cut with its Metal1 and Metal2 landings, centred on (x, y) in um."""
    top.shapes(layout.layer(*VIA1)).insert(db.DBox(x - 0.095, y - 0.095, x + 0.095, y + 0.095))
    top.shapes(layout.layer(*METAL1)).insert(db.DBox(x - 0.15, y - 0.15, x + 0.15, y + 0.15))
    top.shapes(layout.layer(*METAL2)).insert(db.DBox(x - 0.15, y - 0.15, x + 0.15, y + 0.15))


def write(kit_gds, path, with_diode):
    kit = db.Layout()
    kit.read(kit_gds)
    layout = db.Layout()
    layout.dbu = kit.dbu
    top = layout.create_cell("antenna_case")
    for name, x in [("sg13g2_inv_1", 0.0)] + ([("sg13g2_antennanp", 2.88)] if with_diode else []):
        source = kit.cell(name)
        if source is None:
            sys.exit(f"antenna_cases: {kit_gds} has no cell {name}")
        target = layout.create_cell(name)
        target.copy_tree(source)
        top.insert(db.DCellInstArray(target.cell_index(), db.DTrans(x, 0.0)))
    # The inverter's input pin is Metal1 at (0.31, 1.52)-(0.625, 1.85), the diode's pin A at
    # (0.38, 1.13)-(0.63, 2.68) in the cell.
    via_stack(top, layout, 0.4675, 1.685)
    top.shapes(layout.layer(*METAL2)).insert(db.DBox(0.3, 1.485, 300.3, 1.885))
    if with_diode:
        via_stack(top, layout, 2.88 + 0.505, 1.685)
    layout.write(path)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    os.makedirs(sys.argv[2], exist_ok=True)
    write(sys.argv[1], os.path.join(sys.argv[2], "long_wire.gds"), False)
    write(sys.argv[1], os.path.join(sys.argv[2], "protected.gds"), True)
