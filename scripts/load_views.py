import os
import sys

import klayout.db as db

path = sys.argv[1]
name = os.path.basename(path)

layout = db.Layout()
layout.read(path)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["palmchat_bf"]:
    sys.exit(f"{name}: top cells {tops}, expected palmchat_bf alone")

# The seal ring is drawn at the die edge, so the layout spans the 3,172 um die.
box = layout.top_cell().dbbox()
print(f"LOADED {name}: top cell palmchat_bf, {box.width():.1f} x {box.height():.1f} um, "
      f"{layout.cells()} cells, {len(layout.layer_indexes())} layers")
if abs(box.width() - 3172.0) > 1.0 or abs(box.height() - 3172.0) > 1.0:
    sys.exit(f"{name}: the layout spans {box.width():.1f} x {box.height():.1f} um, the die is 3172 x 3172 um")
