import os
import time

import klayout.db as db
import pya

# INPUTS
# Run as: klayout -n sg13g2 -zz -r flow/gds_finish.py -rd input=IN.gds -rd output=OUT.gds
# KLayout passes each -rd value in as a global variable.
input_path = globals().get("input", "")
if callable(input_path):
    input_path = ""
output_path = str(globals().get("output", ""))
thread_count = int(globals().get("threads", 3))

if not input_path or not output_path:
    raise RuntimeError("usage: -rd input=IN.gds -rd output=OUT.gds")
if not os.path.isfile(input_path):
    raise RuntimeError(f"input GDS not found: {input_path}")
if os.path.abspath(input_path) == os.path.abspath(output_path):
    raise RuntimeError("output must differ from input, so that a second run never stacks a second seal ring")

start = time.time()


def log(message):
    print(f"[gds_finish {time.time() - start:6.1f} s] {message}", flush=True)


layout = db.Layout()
layout.read(input_path)
if len(layout.top_cells()) != 1:
    raise RuntimeError(f"expected one top cell, found {[c.name for c in layout.top_cells()]}")
top = layout.top_cell()
dbu = layout.dbu


def layer(number, datatype):
    return layout.layer(number, datatype)


def um(value):
    return int(round(value / dbu))


# LAYERS
# Numbers follow the kit's layer table (sg13g2 layer map).
ACTIV, GATPOLY, CONT, NSD, PSD, NWELL, NBULAY = 1, 5, 6, 7, 14, 31, 32
SALBLOCK, TRANS, PWELL, EDGESEAL, TEXT = 28, 26, 46, 39, 63
NO_METAL_FILLER = 160
DRAWING, PIN, BLOCK, FILLER, NOFILL = 0, 2, 21, 22, 23
METALS = {
    "Metal1": 8,
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}

if not top.shapes(layer(EDGESEAL, DRAWING)).is_empty():
    raise RuntimeError("input already has a seal ring in its top cell")

# DIE
# The DEF die area is streamed as prBoundary.boundary (189/4), otherwise the extent is taken.
die_shapes = db.Region(top.shapes(layer(189, 4)))
die = die_shapes.bbox() if not die_shapes.is_empty() else top.bbox()
log(f"top {top.name}, die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um at ({die.left * dbu}, {die.bottom * dbu})")

# SEAL RING
# The kit's sealring PCell is placed at the die edge and flattened into the top cell,
# because sign-off takes extra shapes only in the top cell. Its text labels are dropped.
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    raise RuntimeError("SG13_dev PCell library missing: run klayout -n sg13g2 with PDK and KLAYOUT_PATH set")
declaration = library.layout().pcell_declaration("sealring")
defaults = {parameter.name: parameter.default for parameter in declaration.get_parameters()}
edge_box = float(str(defaults["edgeBox"]).rstrip("u"))
ring_width = die.width() * dbu - 2 * edge_box
ring_height = die.height() * dbu - 2 * edge_box
variant = layout.add_pcell_variant(library, declaration.id(), {"l": f"{ring_width}u", "w": f"{ring_height}u"})
ring_instance = top.insert(db.CellInstArray(variant, db.Trans(db.Vector(die.left, die.bottom))))
seal = db.Region()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer != TEXT and info.datatype != 4:
        seal.insert(db.Region(layout.cell(variant).begin_shapes_rec(index)).moved(die.left, die.bottom))
ring_instance.flatten()
for index in layout.layer_indexes():
    if layout.get_info(index).layer == TEXT:
        top.shapes(index).clear()
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
if len(layout.top_cells()) != 1:
    raise RuntimeError("seal ring left a second top cell")

seal_box = db.Region(top.shapes(layer(EDGESEAL, 4))).bbox()
if seal_box != die:
    raise RuntimeError(f"seal ring boundary {seal_box} does not match the die {die}")
log(f"seal ring drawn, edgeBox {edge_box} um, {seal.count()} shapes")

# Nothing may come within 5 um of the ring, and every fill stays 40 um inside the die edge,
# which is clear of the stepped ring corners.
fill_area = db.Region(die).sized(-um(40)) - seal.sized(um(5))

# CELL OUTLINES
# Every instance except the routing vias and the flow's metal fill is a cell: standard cells,
# fillers, SRAMs, pads and bond pads. Only the SRAMs are kept free of metal fill as well, since the pad
# ring takes about a third of the die and Metal1 and Metal2 miss their density without fill there.
cell_boxes = db.Region()
macro_boxes = db.Region()
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        continue
    box = instance.bbox()
    cell_boxes.insert(box)
    if cell.name.startswith("RM_IHPSG13"):
        macro_boxes.insert(box)
cell_boxes.merge()
macro_boxes.merge()
log(f"{cell_boxes.count()} merged cell outlines, {macro_boxes.count()} SRAM outlines")


# DENSITY BEFORE FILL
# Areas are merged in deep (hierarchical) mode, which is minutes faster than flat on this die.
store = db.DeepShapeStore()
store.threads = thread_count


def deep(number, datatypes):
    region = db.Region()
    for datatype in datatypes:
        region += db.Region(top.begin_shapes_rec(layer(number, datatype)), store)
    return region


DENSITY_LAYERS = {"Activ": (ACTIV, (DRAWING, FILLER, 20)), "GatPoly": (GATPOLY, (DRAWING, FILLER))}
DENSITY_LAYERS.update({name: (number, (DRAWING, FILLER)) for name, number in METALS.items()})

# Global minimum and maximum from the kit's density deck.
LIMITS = {
    "Activ": (0.35, 0.55),
    "GatPoly": (0.15, 1.0),
    "Metal1": (0.35, 0.60),
    "Metal2": (0.35, 0.60),
    "Metal3": (0.35, 0.60),
    "Metal4": (0.35, 0.60),
    "Metal5": (0.35, 0.60),
    "TopMetal1": (0.25, 0.70),
    "TopMetal2": (0.25, 0.70),
}
# A metal below its minimum plus this margin gets fill, which leaves room for 800 um windows
# that are thinner than the die as a whole.
MARGIN = 0.03

die_area = die.width() * die.height() * dbu * dbu
before = {}
for name, (number, datatypes) in DENSITY_LAYERS.items():
    before[name] = deep(number, datatypes).area() * dbu * dbu / die_area
    log(f"before {name:10s} {before[name] * 100:5.1f} %")
added = {name: 0.0 for name in DENSITY_LAYERS}


def fill_with(pattern_cell, region, pitch_x, pitch_y):
    """Place the pattern on a die-aligned grid inside the region, flatten it into the top cell
    and return the number of fill shapes and their area in um2 per layer number."""
    scratch = layout.create_cell("FILL_SCRATCH")
    box = db.Box(0, 0, um(pitch_x), um(pitch_y))
    origin = db.Point(die.left, die.bottom)
    scratch.fill_region(region, pattern_cell.cell_index(), box, origin)
    name = pattern_cell.name
    scratch.flatten(True)
    shapes = 0
    areas = {}
    for index in layout.layer_indexes():
        found = scratch.shapes(index)
        if not found.is_empty():
            shapes += found.size()
            number = layout.get_info(index).layer
            areas[number] = areas.get(number, 0.0) + db.Region(found).area() * dbu * dbu
    if shapes == 0:
        raise RuntimeError(f"no room for {name}")
    top.copy_shapes(scratch)
    scratch.delete()
    return shapes, areas


# ACTIV AND GATPOLY FILL
# A 6.6 x 4.8 um tile holds a 3.6 um Activ square and a 0.8 x 3.8 um GatPoly bar beside it.
# The bar keeps 1.1 um from Activ fill on both sides, so no fill transistor is formed, and 1.0 um
# from the next bar (GFil.c is 0.8). Activ squares are 1.2 um apart (AFil.b is 0.42).
# Cell outlines are widened by 1.5 um, the largest Activ and GatPoly filler spacing to a device
# layer (AFil.i), which also keeps the fill off every cell.
front_keepout = cell_boxes.dup()
for number in (ACTIV, GATPOLY, CONT, NSD, PSD, NWELL, NBULAY, SALBLOCK, TRANS, PWELL):
    for datatype in (DRAWING, BLOCK):
        front_keepout.insert(top.shapes(layer(number, datatype)))
for number in (ACTIV, GATPOLY):
    front_keepout.insert(top.shapes(layer(number, NOFILL)))
front_region = fill_area - front_keepout.merged().sized(um(1.5))

pattern = layout.create_cell("ACTIV_GATPOLY_FILL")
pattern.shapes(layer(ACTIV, FILLER)).insert(db.Box(um(0.6), um(0.6), um(4.2), um(4.2)))
pattern.shapes(layer(GATPOLY, FILLER)).insert(db.Box(um(5.3), um(0.5), um(6.1), um(4.3)))
shapes, areas = fill_with(pattern, front_region, 6.6, 4.8)
added["Activ"] = areas[ACTIV] / die_area
added["GatPoly"] = areas[GATPOLY] / die_area
log(f"Activ and GatPoly fill: {shapes} shapes")

# METAL WINDOWS
# The deck asks 25% of Metal1 to Metal5 in every 800 um window, stepped by 400 um from the die's lower left
# corner, with one more row and column flush with its top and right edges, and at most 75%.
WINDOW, WINDOW_STEP, WINDOW_MIN, WINDOW_MAX = 800.0, 400.0, 0.25, 0.75


def window_origins(low, size):
    count = max(1 + int((size - um(WINDOW)) // um(WINDOW_STEP)), 1)
    origins = [low + index * um(WINDOW_STEP) for index in range(count)]
    if size > um(WINDOW) + (count - 1) * um(WINDOW_STEP):
        origins.append(low + size - um(WINDOW))
    return origins


windows = [db.Box(x, y, x + um(WINDOW), y + um(WINDOW))
           for x in window_origins(die.left, die.width()) for y in window_origins(die.bottom, die.height())]


class TileAreas(db.TileOutputReceiver):
    def __init__(self, areas, number):
        self.areas = areas
        self.number = number

    def put(self, ix, iy, tile, area, tile_dbu, clip):
        self.areas[(self.number, tile.left, tile.bottom)] = area


def window_densities_of_layout(numbers):
    """Density of drawing and fill in every window, summed from 400 um tiles that the tiling processor
    merges in parallel. One tile grid starts at the lower left corner and one ends at the upper right."""
    areas = {}
    step = um(WINDOW_STEP)
    grids_x = [(die.left, -(-die.width() // step)), (die.right - um(WINDOW), 2)]
    grids_y = [(die.bottom, -(-die.height() // step)), (die.top - um(WINDOW), 2)]
    for origin_x, count_x in grids_x:
        for origin_y, count_y in grids_y:
            processor = db.TilingProcessor()
            for number in numbers:
                inputs = []
                for datatype in (DRAWING, FILLER):
                    inputs.append(f"layer_{number}_{datatype}")
                    processor.input(inputs[-1], top.begin_shapes_rec(layer(number, datatype)))
                processor.output(f"area_{number}", TileAreas(areas, number))
                processor.queue(f"_output(area_{number}, to_f((({' + '.join(inputs)}) & Region.new(_tile.bbox)).area), false)")
            processor.tile_size(WINDOW_STEP, WINDOW_STEP)
            processor.tiles(count_x, count_y)
            processor.tile_origin(origin_x * dbu, origin_y * dbu)
            processor.threads = thread_count
            processor.execute("window density")
    densities = {}
    for number in numbers:
        densities[number] = []
        for window in windows:
            area = sum(areas[(number, x, y)] for x in (window.left, window.left + step) for y in (window.bottom, window.bottom + step))
            densities[number].append(area * dbu * dbu / (WINDOW * WINDOW))
    return densities


def window_densities(region):
    return [region.area(window) * dbu * dbu / (WINDOW * WINDOW) for window in windows]


def window_name(window):
    return f"({window.left * dbu:.0f}, {window.bottom * dbu:.0f})"


# METAL FILL
# Boxes lie along the preferred direction of their layer and each polygon of the free area gets its own
# grid origin. Passes run from the largest box to the smallest, each in what the one before left, and stop
# once the layer meets its global minimum and every window holds 25% plus the margin. Crosswise boxes on
# one die-aligned grid, as the platform draws them, fit few of the gaps between routed wires, which left
# 31 windows of the closure chip short on Metal2 to Metal4 while a third of each stayed free.
# Lower metals keep 0.42 um from other metal and from each other (MnFil.b, MnFil.c), 1.0 um from TRANS
# (MnFil.d), and are 1 to 5 um wide (MnFil.a1, MnFil.a2). The top metals keep the 4.9 um to other metal
# and 3.0 um between boxes that the platform gives. Fill keeps off the SRAMs entirely.
LOWER_BOXES = [(5.0, 5.0), (2.0, 5.0), (1.0, 5.0), (1.0, 2.0), (1.0, 1.0)]
METAL_FILL = {
    "Metal1": ("horizontal", 0.42, 0.42, LOWER_BOXES),
    "Metal2": ("vertical", 0.42, 0.42, LOWER_BOXES),
    "Metal3": ("horizontal", 0.42, 0.42, LOWER_BOXES),
    "Metal4": ("vertical", 0.42, 0.42, LOWER_BOXES),
    "Metal5": ("horizontal", 0.42, 0.42, LOWER_BOXES),
    "TopMetal1": ("vertical", 4.9, 3.0, [(5.0, 10.0)]),
    "TopMetal2": ("horizontal", 4.9, 3.0, [(5.0, 10.0)]),
}
GRID = um(0.005)

trans = deep(TRANS, (DRAWING,))
no_metal_fill = deep(NO_METAL_FILLER, (DRAWING,))
WINDOWED = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
layout_densities = window_densities_of_layout([METALS[name] for name in WINDOWED])
log("800 um window densities measured")
window_before = {}
window_after = {}
for name, number in METALS.items():
    direction, space_other, space_fill, boxes = METAL_FILL[name]
    # Fill boxes never overlap, so their areas are summed unmerged.
    fill = db.Region()
    fill.merged_semantics = False
    windowed = name in WINDOWED
    window_before[name] = layout_densities.get(number, [1.0] * len(windows))
    window_after[name] = window_before[name]

    def short_area():
        window_after[name] = [was + now for was, now in zip(window_before[name], window_densities(fill))]
        short = db.Region()
        for window, density in zip(windows, window_after[name]):
            if windowed and density < WINDOW_MIN + MARGIN:
                short.insert(window)
        global_density = before[name] + fill.area() * dbu * dbu / die_area
        if windowed:
            log(f"{name}: global {global_density * 100:.1f} %, {short.count()} of {len(windows)} windows under "
                f"{(WINDOW_MIN + MARGIN) * 100:.0f} %, lowest {min(window_after[name]) * 100:.1f} %")
        else:
            log(f"{name}: global {global_density * 100:.1f} %")
        if global_density < LIMITS[name][0] + MARGIN:
            return fill_area
        return fill_area & short.merged()

    where = short_area()
    if where.is_empty():
        log(f"{name}: no fill needed")
        continue

    # A box is drawn inside a tile that is larger by half the fill spacing and one grid step on every side,
    # and the free area keeps the rest of each spacing from the obstacles. Each polygon's fill grid starts
    # at its own corner, which can lie off the manufacturing grid, so every box is snapped to the grid
    # afterwards. The extra grid step keeps every spacing whole when a box moves by half a step.
    half = space_fill / 2
    margin = um(half) + GRID
    metal = deep(number, (DRAWING, PIN, FILLER))
    blocked = metal.sized(um(space_other - half))
    blocked += trans.sized(um(1.0 - half))
    blocked += (deep(number, (NOFILL,)) + no_metal_fill).sized(margin)
    blocked += macro_boxes.sized(um(space_other - half))
    remaining = where - blocked
    for width, height in boxes:
        if direction == "horizontal":
            width, height = height, width
        pattern = layout.create_cell(f"{name.upper()}_FILL_{width:.0f}X{height:.0f}")
        pattern.shapes(layer(number, FILLER)).insert(db.Box(margin, margin, margin + um(width), margin + um(height)))
        tile = db.Box(0, 0, um(width) + 2 * margin, um(height) + 2 * margin)
        scratch = layout.create_cell("FILL_SCRATCH")
        left = db.Region()
        scratch.fill_region(remaining, pattern.cell_index(), tile, None, left, db.Vector(0, 0), None)
        pattern_index = pattern.cell_index()
        scratch.flatten(True)
        placed = db.Region(scratch.shapes(layer(number, FILLER))).snapped(GRID, GRID)
        scratch.delete()
        if layout.is_valid_cell_index(pattern_index):
            layout.delete_cell(pattern_index)
        if any(value % GRID for box in placed.each() for value in (box.bbox().left, box.bbox().bottom)):
            raise RuntimeError(f"{name} fill off the {GRID * dbu} um grid")
        top.shapes(layer(number, FILLER)).insert(placed)
        fill += placed
        log(f"{name}: {placed.count()} boxes of {width:.0f} x {height:.0f} um")
        where = short_area()
        if where.is_empty():
            break
        remaining = left & where
    added[name] = fill.area() * dbu * dbu / die_area

# CHECK AND WRITE
# Fill never overlaps other shapes, so its area adds to the density as it stands.
short = []
for name, was in before.items():
    now = was + added[name]
    log(f"after  {name:10s} {now * 100:5.1f} % (was {was * 100:5.1f})")
    if not LIMITS[name][0] <= now <= LIMITS[name][1]:
        short.append(name)
for name in WINDOWED:
    for window, was, now in zip(windows, window_before[name], window_after[name]):
        if was < WINDOW_MIN + MARGIN:
            log(f"window {name:6s} {window_name(window):12s} {was * 100:5.1f} % -> {now * 100:5.1f} %")
        if not WINDOW_MIN <= now <= WINDOW_MAX:
            short.append(f"{name} {window_name(window)}")
    log(f"after  {name:10s} 800 um windows {min(window_after[name]) * 100:5.1f} to {max(window_after[name]) * 100:5.1f} %")
layout.cleanup()
if len(layout.top_cells()) != 1 or layout.top_cell().cell_index() != top.cell_index():
    raise RuntimeError("fill left an extra top cell")
options = db.SaveLayoutOptions()
options.write_context_info = False
temporary = output_path + ".part"
layout.write(temporary, options)
os.replace(temporary, output_path)
log(f"wrote {output_path}")
if short:
    raise RuntimeError(f"density still outside the deck's limits on: {', '.join(short)}")
