#!/usr/bin/env python3
import argparse
import re
import sys

# Only the router's wires in the NETS section count. The pads' own bond connections on TopMetal2 are pins
# of kit cells and the supplies are SPECIALNETS, so neither is read.
parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", default="build/flow/results/ihp-sg13g2/palmchat_bf/eco/6_final.def")
parser.add_argument("--layer", default="TopMetal2", help="the layer that no signal wire may use")
arguments = parser.parse_args()

try:
    handle = open(arguments.layout)
except OSError as error:
    print(f"top_layer: cannot read {arguments.layout}: {error}")
    print("top_layer FAIL")
    sys.exit(1)

wire = re.compile(r"(?:ROUTED|NEW)\s+" + re.escape(arguments.layer) + r"\s")
in_nets = False
seen_nets = False
net = None
offenders = set()
with handle:
    for line in handle:
        if line.startswith("NETS "):
            in_nets = True
            seen_nets = True
            continue
        if line.startswith("END NETS"):
            in_nets = False
            continue
        if not in_nets:
            continue
        if line.lstrip().startswith("- "):
            net = line.split()[1]
        if net and wire.search(line):
            offenders.add(net)

if not seen_nets:
    print(f"top_layer: {arguments.layout} has no NETS section")
    print("top_layer FAIL")
    sys.exit(1)
print(f"top_layer: {len(offenders)} signal nets routed on {arguments.layer}", *sorted(offenders)[:5])
if offenders:
    print("top_layer FAIL")
    sys.exit(1)
print("top_layer PASS")
