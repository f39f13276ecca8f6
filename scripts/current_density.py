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

def judge_net(net, path, shapes, layers):
    """Worst item per layer and per cut layer, as (ratio to the limit, words)."""
    limits = {name: (limit, width) for name, _, limit, width in layers}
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
            lower, upper = row[0], row[3]
            first = (float(row[1]), float(row[2]))
            second = (float(row[4]), float(row[5]))
            milliamps = abs(float(row[6])) * 1e3 * LOAD_SCALE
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
                found = shapes.containing(net, lower, [first, second])
                at_first = shapes.containing(net, lower, [first])
                at_second = shapes.containing(net, lower, [second])
                if found:
                    width, kind = widest(found)
                elif at_first and at_second:
                    width, kind = min(widest(at_first), widest(at_second))
                else:
                    width, kind = minimum, "none"
                    unmatched += 1
                label = {"pad": "pad connection", "macro": "macro pin", "none": "cell pin or unlisted shape"}.get(kind, "strap")
                ratio = milliamps / (limit * width)
                # A segment on no supply shape of the grid lies inside a cell or a pad, which the target
                # (straps, vias and pad connections) does not cover. Its worst case is printed, not judged.
                key = lower if kind != "none" else f"not judged {lower}"
                keep(key, ratio, f"{label} {width:g} um wide at ({first[0]:g}, {first[1]:g}) to "
                                 f"({second[0]:g}, {second[1]:g}), {milliamps:.3g} mA")
                if kind == "pad":
                    keep(f"pad connection {lower}", ratio, f"{width:g} um wide at ({first[0]:g}, {first[1]:g}), "
                                                           f"{milliamps:.3g} mA")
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


def judge(ir_folder, shapes, layers):
    files = sorted(glob.glob(os.path.join(ir_folder, "*.current.csv")))
    if not files:
        raise InputError(f"no *.current.csv in {ir_folder}")
    failed = False
    order = [name for name, _, _, _ in layers]
    for path in files:
        stem = os.path.basename(path)[:-len(".current.csv")]
        nets = [net for net in shapes.nets() if re.sub(r"[^\w.!-]", "_", net) == stem]
        if len(nets) != 1:
            raise InputError(f"{path} names no supply net of the layout")
        net = nets[0]
        worst, count, unmatched = judge_net(net, path, shapes, layers)
        print(f"current_density: {net}, {count} segments, {unmatched} without a shape (taken at the minimum width or one cut)")
        for key in sorted(worst, key=lambda name: (order.index(name.split()[-1]) if name.split()[-1] in order else 0, name)):
            ratio, words = worst[key]
            judged = not key.startswith("not judged")
            verdict = ("over" if ratio > SHARE else "ok") if judged else "info"
            failed |= judged and ratio > SHARE
            print(f"current_density: {net} {key:24s} {100 * ratio:6.1f}% of the limit  {verdict}  {words}")
    print(f"current_density: {LOAD_SCALE:g} times the sign-off load against {100 * SHARE:.0f}% of the technology LEF's DC limit")
    print("current_density FAIL" if failed else "current_density PASS")
    return 1 if failed else 0


# SELF-TEST

def self_test(lef):
    layers = read_lef(lef)
    cases = [
        ("a 6 um TopMetal1 strap at 40 mA and 18 TopVia1 cuts at 10 mA", 0.040, 0.010, True),
        ("a 6 um TopMetal1 strap at 80 mA", 0.080, 0.010, False),
        ("18 TopVia1 cuts at 20 mA", 0.040, 0.020, False),
    ]
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        shapes_path = os.path.join(folder, "shapes.txt")
        with open(shapes_path, "w") as handle:
            handle.write("units 1000\n")
            handle.write("wire VDD TopMetal1 100000 0 106000 500000\n")
            handle.write("wire VDD Metal5 0 200000 300000 203000\n")
            handle.write("via VDD TopVia1 18 100000 200000 106000 203000\n")
        shapes = Shapes(shapes_path)
        for label, strap_amps, via_amps, passes in cases:
            ir = os.path.join(folder, label.replace(" ", "_"))
            os.makedirs(ir)
            with open(os.path.join(ir, "VDD.current.csv"), "w") as handle:
                handle.write("Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,"
                             "Node1 Y location,Current\n")
                handle.write(f"TopMetal1,103,10,TopMetal1,103,190,{strap_amps}\n")
                handle.write(f"Metal5,101,201,TopMetal1,102,201.5,{via_amps / 2}\n")
                handle.write(f"Metal5,104,201,TopMetal1,105,201.5,{via_amps / 2}\n")
            print(f"self-test: {label}")
            if (judge(ir, shapes, layers) == 0) != passes:
                print(f"self-test: {label} gave the wrong verdict")
                failures += 1
        print("self-test: an empty folder")
        try:
            judge(os.path.join(folder, "empty"), shapes, layers)
            print("self-test: an empty folder was not refused")
            failures += 1
        except InputError as error:
            print(f"current_density: {error}")
            print("current_density FAIL")
    print("self-test PASS" if failures == 0 else "self-test FAIL")
    return 1 if failures else 0


def main():
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="current density of the supply grid at 1.25 times the sign-off load")
    parser.add_argument("--ir", default="build/signoff/palmchat_bf/ir")
    parser.add_argument("--layout", default="build/flow/results/ihp-sg13g2/palmchat_bf/base/6_final.odb")
    parser.add_argument("--lef", default=os.path.join(flow, "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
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
