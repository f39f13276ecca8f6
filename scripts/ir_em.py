#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import struct
import sys
import tempfile
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import current_density
from current_density import InputError, LOAD_SCALE, SHARE

DROP_LIMIT_PCT = 2.0
PHYSICAL_CELLS = re.compile(r"^sg13g2_(fill|decap)_")
PAD_CELLS = re.compile(r"^(sg13g2_(IOPad|Corner|Filler)|bondpad_)")
PANEL_PX = 240


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")


# BURST WINDOW AND POWER

def read_window(signoff):
    """The bench's peak window in ns, from the workload run whose activity the power check used."""
    log = read_text(os.path.join(signoff, "activity", "run.log"))
    found = {name: re.findall(rf"^FIGURE {name} ([0-9.eE+-]+)\s*$", log, re.M) for name in ("peak_start_ns", "peak_end_ns")}
    if any(len(values) != 1 for values in found.values()):
        raise InputError(f"{signoff}/activity/run.log does not give one peak_start_ns and one peak_end_ns")
    start, end = (float(found[name][0]) for name in ("peak_start_ns", "peak_end_ns"))
    if end <= start:
        raise InputError(f"the peak window {start} to {end} ns is empty")
    # Sign-off's activity count runs over the window that it hands the simulator. Where that command line was
    # kept, it must be the bench's window.
    command = os.path.join(signoff, "activity", "run.log.cmd")
    if os.path.exists(command):
        counted = re.findall(r"\+so_(from|to)_ns=([0-9.eE+-]+)", read_text(command))
        counted = {side: float(value) for side, value in counted}
        if counted.get("from") != start or counted.get("to") != end:
            raise InputError(f"sign-off counted activity over {counted}, not over the peak window {start} to {end} ns")
    return start, end


def read_power(signoff):
    """Total and pad power in W, and each instance's cell, from sign-off's power check."""
    path = os.path.join(signoff, "power", "instances.tsv")
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    total = 0.0
    pads = 0.0
    cells = {}
    with handle:
        rows = csv.reader(handle, delimiter="\t")
        if next(rows, None) != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path} is not sign-off's instance power table")
        for row in rows:
            try:
                watts = float(row[5])
            except (IndexError, ValueError):
                raise InputError(f"{path}: cannot read the row {row}")
            cells[row[0]] = row[1]
            total += watts
            if PAD_CELLS.match(row[1]):
                pads += watts
    if total <= 0.0:
        raise InputError(f"{path} gives no power")
    return total, pads, cells


def check_report(signoff, figures):
    """Sign-off's report.json, where the run wrote one, must give the same power and worst drop."""
    path = os.path.join(signoff, "report.json")
    if not os.path.exists(path):
        print(f"ir_em: note: no {path}, so power_mw and ir_drop_mv are not compared")
        return
    try:
        stated = json.loads(read_text(path))["figures"]
    except (KeyError, TypeError, ValueError) as error:
        raise InputError(f"cannot read the figures of {path}: {error}")
    for name, value in figures.items():
        if name not in stated:
            raise InputError(f"{path} has no figure {name}")
        if abs(float(stated[name]) - value) > 1e-3 * abs(value) + 1e-3:
            raise InputError(f"{path} gives {name} {stated[name]}, the files here {value:.4g}")


# STATIC DROP

def read_supply(signoff, net):
    """Supply voltage and worst drop as the solver's own report gives them."""
    log = read_text(os.path.join(signoff, "ir", f"{net}.log"))
    supply = re.search(r"^Supply voltage\s*:\s*([0-9.eE+-]+) V", log, re.M)
    worst = re.search(r"^Worstcase IR drop\s*:\s*([0-9.eE+-]+) V", log, re.M)
    if not supply or not worst:
        raise InputError(f"{signoff}/ir/{net}.log has no IR report")
    return float(supply.group(1)), float(worst.group(1))


def read_drop(signoff, net, supply, cells):
    """Worst drop over the instances that draw current, and every point for the map."""
    path = os.path.join(signoff, "ir", f"{net}.voltage.csv")
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    worst = None
    points = []
    with handle:
        rows = csv.reader(handle)
        if next(rows, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise InputError(f"{path} is not a voltage file of analyze_power_grid")
        for row in rows:
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                raise InputError(f"{path}: cannot read the row {row}")
            drop = abs(supply - volts)
            points.append((x, y, drop))
            # Fill and decap cells draw nothing, so they stay out of the worst point, as they do in sign-off.
            instance = row[0].replace("\\", "")
            if PHYSICAL_CELLS.match(cells.get(instance, "")):
                continue
            if instance not in cells:
                raise InputError(f"{path} names {instance}, which the power table does not list")
            if worst is None or drop > worst[0]:
                worst = (drop, instance, x, y)
    if worst is None:
        raise InputError(f"{path} holds no instance that draws current")
    return worst, points


def nearest_feed(shapes, net, x, y):
    """The nearest supply pad and the nearest TopMetal1 strap of the net, in words."""
    def distance(box):
        x0, y0, x1, y1 = box
        return math.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1))

    # Every pad of the ring has a pin on the core supply, so only the net's own supply pads (u_pad_vdd_n0 and
    # its bond pad) count.
    own = re.compile(rf"u_pad_{re.escape(net.lower())}(_|$)")
    pads = [(distance(box), owner.replace("IO_BOND_", "")) for layer in ("TopMetal2", "TopMetal1")
            for box, kind, _, owner in shapes.boxes.get((net, layer), []) if kind == "pad" and own.search(owner)]
    straps = [(distance(box), box) for box, kind, _, _ in shapes.boxes.get((net, "TopMetal1"), [])
              if kind == "wire" and box[3] - box[1] > box[2] - box[0]]
    words = []
    if pads:
        gap, owner = min(pads)
        words.append(f"{gap:.0f} um from pad {owner}")
    if straps:
        gap, box = min(straps)
        words.append(f"{gap:.1f} um from the TopMetal1 strap at x = {(box[0] + box[2]) / 2:.2f} um")
    return ", ".join(words) or "no pad or strap found"


# IR MAP
# One panel per net, with the drop at 1.25 times the load from blue (none) through green and yellow to red
# (the 2% limit). A point over the limit is white, a pixel without a node grey, the worst point a black cross.

def colour(share):
    if share > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 40, 160)), (0.25, (0, 150, 220)), (0.5, (40, 190, 70)), (0.75, (240, 220, 0)), (1.0, (220, 30, 20))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(first, second))
    return stops[-1][1]


def write_map(path, panels, limit_volts):
    xs = [x for _, points, _ in panels for x, _, _ in points]
    ys = [y for _, points, _ in panels for _, y, _ in points]
    left, right, bottom, top = min(xs), max(xs), min(ys), max(ys)
    scale = (PANEL_PX - 1) / max(right - left, top - bottom, 1e-9)
    gap = 8
    width = len(panels) * PANEL_PX + (len(panels) - 1) * gap
    pixels = [[(90, 90, 90)] * width for _ in range(PANEL_PX)]
    for number, (_, points, worst) in enumerate(panels):
        offset = number * (PANEL_PX + gap)
        grid = {}
        for x, y, drop in points:
            key = (round((x - left) * scale), round((top - y) * scale))
            grid[key] = max(grid.get(key, 0.0), drop)
        for (column, row), drop in grid.items():
            pixels[row][offset + column] = colour(drop * LOAD_SCALE / limit_volts)
        column, row = round((worst[2] - left) * scale), round((top - worst[3]) * scale)
        for step in range(-5, 6):
            for c, r in ((column + step, row), (column, row + step)):
                if 0 <= c < PANEL_PX and 0 <= r < PANEL_PX:
                    pixels[r][offset + c] = (0, 0, 0)
    raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, PANEL_PX, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# REPORT

def report(signoff, shapes, layers, nets, picture):
    start, end = read_window(signoff)
    total, pads, cells = read_power(signoff)
    print(f"ir_em: burst window {start:,.1f} to {end:,.1f} ns ({end - start:,.1f} ns), power {total * 1e3:.2f} mW "
          f"({(total - pads) * 1e3:.2f} mW core and macros, {pads * 1e3:.2f} mW pads, which the grid does not carry)")

    failed = False
    supplies = {net: read_supply(signoff, net) for net in nets}
    nominal = max(volts for volts, _ in supplies.values())
    limit_volts = nominal * DROP_LIMIT_PCT / 100
    panels = []
    print()
    print(f"{'net':5s} {'drop at 1x':>17s} {'drop at 1.25x':>17s}  {'limit':>6s}  worst point (um)")
    for net in nets:
        volts, solver_worst = supplies[net]
        worst, points = read_drop(signoff, net, volts, cells)
        drop = worst[0]
        scaled = drop * LOAD_SCALE
        over = scaled > limit_volts
        failed |= over
        print(f"{net:5s} {drop * 1e3:7.2f} mV {100 * drop / nominal:5.2f}% {scaled * 1e3:7.2f} mV {100 * scaled / nominal:5.2f}%  "
              f"{DROP_LIMIT_PCT:5.1f}%  ({worst[2]:.1f}, {worst[3]:.1f}) at {worst[1]}, "
              f"{nearest_feed(shapes, net, worst[2], worst[3])}{'  OVER' if over else ''}")
        if abs(solver_worst - drop) > 0.05 * solver_worst:
            print(f"ir_em: note: the solver's own report gives {solver_worst * 1e3:.2f} mV on {net}, over every node")
        panels.append((net, points, worst))
    check_report(signoff, {"power_mw": total * 1e3, "ir_drop_mv": max(worst[0] for _, _, worst in panels) * 1e3})

    classes, notes = current_density.evaluate(os.path.join(signoff, "ir"), shapes, layers, nets)
    limits = {name: (kind, limit) for name, kind, limit, _ in layers}
    print()
    print(f"{'class':16s} {'LEF limit':>12s} {'at 1.25x':>9s}  worst item, against {100 * SHARE:.0f}% of the limit")
    for key in sorted(classes, key=lambda name: current_density.class_order(layers, name)):
        ratio, net, words = classes[key]
        judged = not key.startswith("not judged")
        over = judged and ratio > SHARE
        failed |= over
        layer = key.split()[-1]
        if key == "pad connections":
            limit = "per layer"
        else:
            kind, value = limits[layer]
            limit = f"{value:g} mA/{'cut' if kind == 'CUT' else 'um'}"
        verdict = "  OVER" if over else ("  (not judged)" if not judged else "")
        print(f"{key:16s} {limit:>12s} {100 * ratio:8.1f}%  {net} {words}{verdict}")
    for note in notes:
        print(f"ir_em: {note}")
    print(f"ir_em: drop against {DROP_LIMIT_PCT:g}% of {nominal:g} V, current density against {100 * SHARE:.0f}% of the "
          f"technology LEF's DC limit, both at {LOAD_SCALE:g} times the burst load")

    if picture:
        os.makedirs(os.path.dirname(picture) or ".", exist_ok=True)
        write_map(picture, panels, limit_volts)
        print(f"ir_em: IR map of {', '.join(nets)} at {LOAD_SCALE:g} times the load written to {picture}")
    return failed


def run(signoff, shapes_path, layout, lef, nets, picture):
    try:
        for net in nets:
            for suffix in ("voltage.csv", "current.csv", "log"):
                if not os.path.exists(os.path.join(signoff, "ir", f"{net}.{suffix}")):
                    raise InputError(f"no ir/{net}.{suffix} in {signoff}")
        layers = current_density.read_lef(lef)
        with tempfile.TemporaryDirectory() as folder:
            shapes = current_density.Shapes(shapes_path or current_density.dump_shapes(layout, folder))
        failed = report(signoff, shapes, layers, nets, picture)
    except InputError as error:
        print(f"ir_em: {error}")
        print("ir_em FAIL")
        return 1
    print("ir_em FAIL" if failed else "ir_em PASS")
    return 1 if failed else 0


# SELF-TEST
# A small grid that meets both limits, and the same grid with a drop of 2.1% and a strap at 111% of its share.

def self_test(lef):
    cases = os.path.join("tests", "cases", "supply_grid")
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, passes in (("within", True), ("over_limits", False)):
            print(f"self-test: {name}")
            verdict = run(os.path.join(cases, name), os.path.join(cases, "shapes.txt"), None, lef, ["VDD", "VSS"],
                          os.path.join(folder, f"{name}.png")) == 0
            if verdict != passes:
                print(f"self-test: {name} gave the wrong verdict")
                failures += 1
    print("self-test PASS" if failures == 0 else "self-test FAIL")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="static drop and current density at 1.25 times the burst load")
    parser.add_argument("--signoff", default=os.environ.get("IR_EM_SIGNOFF", "build/signoff/palmchat_bf"))
    parser.add_argument("--layout", default=os.environ.get("IR_EM_LAYOUT", "build/flow/results/ihp-sg13g2/palmchat_bf/eco/6_final.odb"))
    parser.add_argument("--shapes", help="a supply shape list written by scripts/supply_shapes.tcl")
    parser.add_argument("--lef", default=current_density.KIT_LEF)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--picture", default=os.environ.get("IR_EM_PICTURE", "build/reports/ir_map.png"))
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    if arguments.self_test:
        return self_test(arguments.lef)
    return run(arguments.signoff, arguments.shapes, arguments.layout, arguments.lef, arguments.nets, arguments.picture)


if __name__ == "__main__":
    sys.exit(main())
