#!/usr/bin/env python3
"""Writes the two layouts that scripts/recommended_rules.sh --self-test runs on (generated at run time).

narrow.gds: two TopMetal2 lines 20 um wide and 100 um long, 3 um apart, which breaks the kit's TM2.bR
(5 um beside a line wider than 5 um over a run of more than 50 um). The check must fail on it.
wide.gds: the same lines 5 um apart. The check must pass on it.
short.gds: lines 3 um apart that run side by side for 40 um only. The check must pass on it.

Usage: topmetal2_spacing.py OUTPUT_FOLDER
"""
import os
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)


def write(path, gap, run=100.0):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spacing_case")
    layer = layout.layer(*TOPMETAL2)
    top.shapes(layer).insert(db.DBox(0, 0, 100, 20))
    top.shapes(layer).insert(db.DBox(100 - run, 20 + gap, 200 - run, 40 + gap))
    layout.write(path)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    os.makedirs(sys.argv[1], exist_ok=True)
    write(os.path.join(sys.argv[1], "narrow.gds"), 3.0)
    write(os.path.join(sys.argv[1], "wide.gds"), 5.0)
    write(os.path.join(sys.argv[1], "short.gds"), 3.0, 40.0)
