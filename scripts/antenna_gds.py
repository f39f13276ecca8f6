#!/usr/bin/env python3
"""Reads the report of scripts/antenna_gds.sh's deck and judges it.

Every marker of the strict deck is a gate whose cumulative metal (or via) area over its gate area, counted
only from the metal that joins a diode or driver, is at or above the kit's ratio. A gate is judged at the
highest cumulative ratio among its markers, with the metal that carries it: up to --stand (220) it stands
and is listed, above it fails, and so does a marker of any other rule.
A report without the deck's full category list fails, since the run did not finish.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

LAST_CATEGORY = "Ant.i"
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
        "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--limit", type=float, default=200.0, help="the technology LEF's ratio")
parser.add_argument("--stand", type=float, default=220.0, help="the highest ratio that may stand")
arguments = parser.parse_args()


def fail(message):
    print(f"antenna_gds: {message}")
    print("antenna_gds FAIL")
    sys.exit(1)


try:
    root = ET.parse(arguments.report).getroot()
except (OSError, ET.ParseError) as error:
    fail(f"cannot read {arguments.report}: {error}")
categories = [c.findtext("name") for c in root.iter("category") if c.findtext("name")]
if LAST_CATEGORY not in categories or not any(name.startswith("Ant.b_") for name in categories):
    fail(f"{arguments.report} lacks the deck's categories, so the run did not finish")

# One entry per gate: its highest cumulative ratio among its markers, and the lowest metal that carries it.
gates = {}
others = []
for item in root.find("items") or []:
    category = item.findtext("category", "").strip("'")
    values = [v.text or "" for v in item.iter("value")]
    polygon = next((v for v in values if v.startswith("polygon:")), "")
    ratios = {}
    for value in values:
        match = re.match(r"\[#(\w+)\] float: (\S+)$", value)
        if match:
            ratios[match.group(1)] = float(match.group(2))
    match = re.match(r"Ant\.b_(\w+)$", category)
    if not match or match.group(1) not in METALS:
        others.append(f"{category} at {polygon}")
        continue
    metal = match.group(1)
    if SUMS[metal] not in ratios:
        fail(f"a {category} marker at {polygon} carries no {SUMS[metal]} value")
    ratio = ratios[SUMS[metal]]
    if polygon not in gates or (ratio, -METALS.index(metal)) > (gates[polygon][1], -METALS.index(gates[polygon][0])):
        gates[polygon] = (metal, ratio)

over = {p: g for p, g in gates.items() if g[1] > arguments.stand}
standing = {p: g for p, g in gates.items() if g[1] <= arguments.stand}
for polygon, (metal, ratio) in sorted(gates.items(), key=lambda entry: -entry[1][1]):
    verdict = "over" if polygon in over else "stands"
    print(f"antenna_gds: gate at {polygon}: {ratio:.0f} on {metal}, against {arguments.limit:.0f} ({verdict})")
for marker in others:
    print(f"antenna_gds: {marker}")
print(f"antenna_gds: {len(gates)} gates at or above {arguments.limit:.0f}, {len(over)} of them above "
      f"{arguments.stand:.0f}; {len(others)} markers of other rules")
if over or others:
    print("antenna_gds FAIL")
    sys.exit(1)
print("antenna_gds PASS")
