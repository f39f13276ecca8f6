#!/usr/bin/env python3
import argparse
import csv
import glob
import os
import re
import subprocess
import sys
import tempfile

# The sign-off load is the peak workload's own power, and the requirement is set at 1.25 times that load.
LOAD_SCALE = 1.25
SHARE = 0.70
BUCKET_UM = 50.0
TOLERANCE_UM = 0.002
KIT_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")


class InputError(Exception):
    pass


# TECHNOLOGY LEF

def read_lef(path):
    """Layers in LEF order as (name, type, DC limit in mA per um or per cut, minimum width in um)."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    layers = []
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        kind = re.search(r"TYPE\s+(\w+)", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        limit = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)", body)
        width = re.search(r"^\s*WIDTH\s+([0-9.]+)\s*;", body, re.M)
        layers.append((name, kind.group(1), float(limit.group(1)) if limit else None,
                       float(width.group(1)) if width else None))
    if not any(limit for _, _, limit, _ in layers):
        raise InputError(f"{path} gives no DCCURRENTDENSITY")
    return layers


def cut_between(layers, lower, upper):
    names = [name for name, _, _, _ in layers]
    if lower not in names or upper not in names:
        raise InputError(f"the technology LEF has no layer {lower} or {upper}")
    first, last = sorted((names.index(lower), names.index(upper)))
    cuts = [name for name, kind, _, _ in layers[first:last] if kind == "CUT"]
    if len(cuts) != 1:
        raise InputError(f"no single cut layer joins {lower} and {upper}")
    return cuts[0]


# SUPPLY SHAPES

def dump_shapes(layout, folder):
    if not os.path.isfile(layout):
        raise InputError(f"cannot read {layout}")
    shapes = os.path.join(folder, "supply_shapes.txt")
    environment = dict(os.environ, SHAPES_LAYOUT=layout, SHAPES_OUT=shapes)
    result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "scripts/supply_shapes.tcl"],
                            env=environment, capture_output=True, text=True, timeout=1800)
    if result.returncode != 0 or not os.path.isfile(shapes):
        raise InputError(f"openroad could not list the supply shapes of {layout}: {result.stdout[-500:]}{result.stderr[-500:]}")
    return shapes


class Shapes:
    def __init__(self, path):
        self.boxes = {}
        self.buckets = {}
        try:
            handle = open(path)
        except OSError as error:
            raise InputError(f"cannot read {path}: {error}")
        with handle:
            units = float(handle.readline().split()[1])
            for line in handle:
                words = line.split()
                if words[0] == "via":
                    kind, net, layer, cuts = words[0], words[1], words[2], int(words[3])
                    corners = words[4:8]
                    owner = ""
                else:
                    kind, net, layer = words[:3]
                    corners = words[3:7]
                    cuts = 0
                    owner = words[7] if len(words) > 7 else ""
                box = tuple(float(value) / units for value in corners)
                self.add(net, layer, (box, kind, cuts, owner))

    def add(self, net, layer, entry):
        entries = self.boxes.setdefault((net, layer), [])
        entries.append(entry)
        index = len(entries) - 1
        x0, y0, x1, y1 = entry[0]
        for i in range(int(x0 // BUCKET_UM), int(x1 // BUCKET_UM) + 1):
            for j in range(int(y0 // BUCKET_UM), int(y1 // BUCKET_UM) + 1):
                self.buckets.setdefault((net, layer, i, j), []).append(index)

    def nets(self):
        return {net for net, _ in self.boxes}

    def containing(self, net, layer, points):
        x, y = points[0]
        found = []
        for index in self.buckets.get((net, layer, int(x // BUCKET_UM), int(y // BUCKET_UM)), ()):
            entry = self.boxes[(net, layer)][index]
            x0, y0, x1, y1 = entry[0]
            if all(x0 - TOLERANCE_UM <= px <= x1 + TOLERANCE_UM and y0 - TOLERANCE_UM <= py <= y1 + TOLERANCE_UM
                   for px, py in points):
                found.append((index, entry))
        return found


# CURRENTS

def neighbour_cuts(layers, metal):
    """The cut layers just below and above a metal layer."""
    names = [name for name, _, _, _ in layers]
    index = names.index(metal)
    return [name for name, kind, _, _ in layers[max(0, index - 1):index + 2] if kind == "CUT"]


def judge_net(net, path, shapes, layers):
    """Worst item of each class on one net: {class: (ratio to the limit, words)}."""
    limits = {name: (limit, width) for name, _, limit, width in layers}
    rails = next(name for name, kind, _, _ in layers if kind == "ROUTING")
    worst = {}
    via_current = {}
    unmatched = 0

    def keep(key, ratio, words):
        if key not in worst or ratio > worst[key][0]:
            worst[key] = (ratio, words)

    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    # The file holds the grid's wires, vias and pin shapes only. Current inside the pads and the macros, and the
    # pads' own supply current, which sign-off leaves out of the load, are not in it.
    with handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header or len(header) < 7 or "Current" not in header[6]:
            raise InputError(f"{path} is not a current file of analyze_power_grid")
        count = 0
        for row in rows:
            count += 1
            try:
                lower, upper = row[0], row[3]
                first = (float(row[1]), float(row[2]))
                second = (float(row[4]), float(row[5]))
                milliamps = abs(float(row[6])) * 1e3 * LOAD_SCALE
            except (IndexError, ValueError):
                raise InputError(f"{path} line {count + 1} cannot be read: {','.join(row)}")
            if lower == upper:
                if first == second:
                    continue
                limit, minimum = limits.get(lower, (None, None))
                if limit is None:
                    raise InputError(f"the technology LEF gives no DC limit for {lower}")
                across = abs(first[1] - second[1]) < abs(first[0] - second[0])

                def widest(found):
                    return max(((entry[0][3] - entry[0][1]) if across else (entry[0][2] - entry[0][0]), entry[1])
                               for _, entry in found)

                # A segment can run from one shape into an abutting one, and then the narrower of the two counts.
                # One that lies on no wire or pin can still lie on the metal of a via stack.
                found = shapes.containing(net, lower, [first, second])
                at_first = shapes.containing(net, lower, [first])
                at_second = shapes.containing(net, lower, [second])
                if not found and not (at_first and at_second):
                    found = [hit for cut in neighbour_cuts(layers, lower) for hit in shapes.containing(net, cut, [first, second])]
                if found:
                    width, kind = widest(found)
                elif at_first and at_second:
                    width, kind = min(widest(at_first), widest(at_second))
                else:
                    width, kind = minimum, "none"
                    unmatched += 1
                label = {"pad": "pad connection", "macro": "macro pin", "via": "via metal",
                         "none": "cell pin or unlisted shape"}.get(kind, "rail" if lower == rails else "strap")
                ratio = milliamps / (limit * width)
                place = f"{label} on {lower}, {width:g} um wide at ({first[0]:g}, {first[1]:g}) to ({second[0]:g}, {second[1]:g})"
                # A segment on no supply shape of the grid lies inside a cell, which the target (straps, vias and
                # pad connections) does not cover. Its worst case is printed, not judged.
                if kind == "none":
                    keep(f"not judged {lower}", ratio, f"{place}, {milliamps:.3g} mA")
                elif kind == "pad":
                    keep("pad connections", ratio, f"{place}, {milliamps:.3g} mA")
                else:
                    keep(lower, ratio, f"{place}, {milliamps:.3g} mA")
                continue
            cut = cut_between(layers, lower, upper)
            found = shapes.containing(net, cut, [first]) or shapes.containing(net, cut, [second])
            if found:
                index, entry = found[0]
                key = (cut, index)
                cuts = entry[2]
            else:
                key = (cut, first)
                cuts = 1
                unmatched += 1
            total, _ = via_current.get(key, (0.0, cuts))
            via_current[key] = (total + milliamps, cuts)
    if count == 0:
        raise InputError(f"{path} holds no segment")
    for (cut, where), (milliamps, cuts) in via_current.items():
        limit = limits[cut][0]
        if limit is None:
            raise InputError(f"the technology LEF gives no DC limit for {cut}")
        ratio = milliamps / (limit * cuts)
        if isinstance(where, int):
            x0, y0, x1, y1 = shapes.boxes[(net, cut)][where][0]
            place = f"({(x0 + x1) / 2:g}, {(y0 + y1) / 2:g})"
        else:
            place = f"({where[0]:g}, {where[1]:g}), no via found, taken as one cut"
        keep(cut, ratio, f"{cuts} cuts at {place}, {milliamps:.3g} mA")
    return worst, count, unmatched


def evaluate(ir_folder, shapes, layers, nets=None):
    """Worst item of each class over the nets, as {class: (ratio, net, words)}, and a line per net."""
    files = sorted(glob.glob(os.path.join(ir_folder, "*.current.csv")))
    if nets:
        files = [os.path.join(ir_folder, f"{net}.current.csv") for net in nets]
    if not files:
        raise InputError(f"no *.current.csv in {ir_folder}")
    classes = {}
    notes = []
    for path in files:
        stem = os.path.basename(path)[:-len(".current.csv")]
        matching = [net for net in shapes.nets() if re.sub(r"[^\w.!-]", "_", net) == stem]
        if len(matching) != 1:
            raise InputError(f"{path} names no supply net of the layout")
        net = matching[0]
        worst, count, unmatched = judge_net(net, path, shapes, layers)
        notes.append(f"{net}, {count} segments, {unmatched} on no supply shape (taken at the minimum width or one cut)")
        for key, (ratio, words) in worst.items():
            if key not in classes or ratio > classes[key][0]:
                classes[key] = (ratio, net, words)
    return classes, notes


def class_order(layers, key):
    names = [name for name, _, _, _ in layers]
    layer = key.split()[-1]
    return (key.startswith("not judged"), key == "pad connections", names.index(layer) if layer in names else 0)


def judge(ir_folder, shapes, layers):
    classes, notes = evaluate(ir_folder, shapes, layers)
    failed = False
    for note in notes:
        print(f"current_density: {note}")
    for key in sorted(classes, key=lambda name: class_order(layers, name)):
        ratio, net, words = classes[key]
        judged = not key.startswith("not judged")
        verdict = ("over" if ratio > SHARE else "ok") if judged else "info"
        failed |= judged and ratio > SHARE
        print(f"current_density: {key:22s} {100 * ratio:6.1f}% of the limit  {verdict:4s}  {net} {words}")
    print(f"current_density: {LOAD_SCALE:g} times the sign-off load against {100 * SHARE:.0f}% of the technology LEF's DC limit")
    print("current_density FAIL" if failed else "current_density PASS")
    return 1 if failed else 0


# SELF-TEST
# The cases are small grids in tests/cases/supply_grid: one within the limits and two overloaded.

def self_test(lef):
    layers = read_lef(lef)
    cases = os.path.join("tests", "cases", "supply_grid")
    shapes = Shapes(os.path.join(cases, "shapes.txt"))
    failures = 0
    for name, passes in (("within", True), ("strap_over", False), ("via_over", False), ("no_such_case", False)):
        print(f"self-test: {name}")
        try:
            verdict = judge(os.path.join(cases, name, "ir"), shapes, layers) == 0
        except InputError as error:
            print(f"current_density: {error}")
            print("current_density FAIL")
            verdict = False
        if verdict != passes:
            print(f"self-test: {name} gave the wrong verdict")
            failures += 1
    print("self-test PASS" if failures == 0 else "self-test FAIL")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="current density of the supply grid at 1.25 times the sign-off load")
    parser.add_argument("--ir", default="build/signoff/palmchat_bf/ir")
    parser.add_argument("--layout", default="build/flow/results/ihp-sg13g2/palmchat_bf/eco/6_final.odb")
    parser.add_argument("--lef", default=KIT_LEF)
    parser.add_argument("--shapes", help="a supply shape list written by scripts/supply_shapes.tcl")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    try:
        if arguments.self_test:
            return self_test(arguments.lef)
        layers = read_lef(arguments.lef)
        if not glob.glob(os.path.join(arguments.ir, "*.current.csv")):
            raise InputError(f"no *.current.csv in {arguments.ir}")
        with tempfile.TemporaryDirectory() as folder:
            shapes = Shapes(arguments.shapes or dump_shapes(arguments.layout, folder))
        return judge(arguments.ir, shapes, layers)
    except InputError as error:
        print(f"current_density: {error}")
        print("current_density FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
