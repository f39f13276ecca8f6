#!/usr/bin/env python3
"""Writes the three layouts that scripts/antenna_gds.sh --self-test runs on (generated at run time; no kit
cell is stored in the repository).

long_wire.gds: an inverter whose input carries a 300 um Metal2 wire, 0.4 um wide (120 um2 over a gate of
0.2418 um2, a cumulative Metal2 ratio near 500), with no diode. The check must fail on it.
protected.gds: the same wire with an antenna diode beside the inverter, joined to the wire on Metal2. The
check must pass on it.
stacked_wire.gds: an inverter whose input carries 125 um of 0.4 um Metal2 (a cumulative ratio near 207 on
Metal2, which stands), then from the far end of that wire a Via2 and 150 um of 0.4 um Metal3 (near 455 on
Metal3), with no diode. The check must fail on it, at its Metal3 sum.

Usage: antenna_cases.py KIT_STDCELL_GDS OUTPUT_FOLDER
"""
import os
import sys

import klayout.db as db

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)


def via_stack(top, layout, x, y):
    """A Via1 cut with its Metal1 and Metal2 landings, centred on (x, y) in um."""
    top.shapes(layout.layer(*VIA1)).insert(db.DBox(x - 0.095, y - 0.095, x + 0.095, y + 0.095))
    top.shapes(layout.layer(*METAL1)).insert(db.DBox(x - 0.15, y - 0.15, x + 0.15, y + 0.15))
    top.shapes(layout.layer(*METAL2)).insert(db.DBox(x - 0.15, y - 0.15, x + 0.15, y + 0.15))


def via2(top, layout, x, y):
    """A Via2 cut centred on (x, y) in um, inside the Metal2 and Metal3 wires that it joins."""
    top.shapes(layout.layer(*VIA2)).insert(db.DBox(x - 0.095, y - 0.095, x + 0.095, y + 0.095))


def write(kit_gds, path, with_diode, stacked=False):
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
    if stacked:
        top.shapes(layout.layer(*METAL2)).insert(db.DBox(0.3, 1.485, 125.3, 1.885))
        via2(top, layout, 125.1, 1.685)
        top.shapes(layout.layer(*METAL3)).insert(db.DBox(124.9, 1.485, 274.9, 1.885))
    else:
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
    write(sys.argv[1], os.path.join(sys.argv[2], "stacked_wire.gds"), False, stacked=True)
