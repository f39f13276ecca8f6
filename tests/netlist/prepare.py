#!/usr/bin/env python3
import argparse
import collections
import re
import sys

ESCAPED = re.compile(r"\\(\S+)")
PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
INSTANCE = re.compile(r"^ (\w+) +(\w+) *\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\b\s*(\[[^\]]*\])?\s*([^;]*);", re.M)
ANSI_PORT = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg)?\s*(\[[^\]]*\])?\s*(\w+)")
SDF_PATH = re.compile(r"(?:\\.|[A-Za-z0-9_$\[\]/])+")
TRIPLE = re.compile(r"\(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def fail(message):
    print(f"PREPARE FAIL {message}")
    sys.exit(1)


# NAMES
def plain_names(text):
    taken = set(PLAIN.findall(text))
    names = {}
    for escaped in sorted(set(ESCAPED.findall(text))):
        base = re.sub(r"[^A-Za-z0-9_]", "_", escaped)
        if not re.match(r"[A-Za-z_]", base):
            base = "n_" + base
        name = base
        suffix = 1
        while name in taken:
            name = f"{base}_{suffix}"
            suffix += 1
        taken.add(name)
        names[escaped] = name
    return names


def sdf_parts(path):
    parts = [""]
    index = 0
    while index < len(path):
        if path[index] == "\\" and index + 1 < len(path):
            parts[-1] += path[index + 1]
            index += 2
            continue
        if path[index] == "/":
            parts.append("")
        else:
            parts[-1] += path[index]
        index += 1
    return parts


# Icarus takes no bit of a bus in an IOPATH. The macros' clock to A_DOUT paths are merged into one path to the
# whole bus, with the smallest minimum and the largest maximum over the bits (they differ by under 20 ps).
# The kit's Liberty has no arc from A_BIST_CLK, which is on the same net as A_CLK here, so the BIST clock gets
# the same read delay instead of the model's 1 ns.
def bus_paths(cell):
    merged = collections.OrderedDict()
    kept = []
    for line in cell.split("\n"):
        match = re.match(r"\s*\(IOPATH (\S+) (\w+)\[\d+\] (.*)\)\s*$", line)
        if not match:
            kept.append(line)
            continue
        source, bus, values = match.groups()
        triples = [[float(value) if value else None for value in triple] for triple in TRIPLE.findall(values)]
        key = (source, bus)
        if key not in merged:
            merged[key] = triples
            kept.append(key)
            continue
        for old, new in zip(merged[key], triples):
            old[0] = min(old[0], new[0])
            old[2] = max(old[2], new[2])
    lines = []
    for item in kept:
        if isinstance(item, tuple):
            values = " ".join(f"({low:.4f}::{high:.4f})" for low, _, high in merged[item])
            lines.append(f"    (IOPATH {item[0]} {item[1]} {values})")
            if item[0] == "A_CLK":
                lines.append(f"    (IOPATH A_BIST_CLK {item[1]} {values})")
        else:
            lines.append(item)
    return "\n".join(lines)


# TIMING CHECKS
def timing_check(line, pick):
    """Reads one SDF check into (kind, data edge, data pin, condition, clock pin, limit)."""
    condition = None
    match = re.search(r"\(COND (\w+) (\((?:posedge|negedge) [^()]+\))\)", line)
    while match:
        condition = match.group(1)
        line = line[:match.start()] + match.group(2) + line[match.end():]
        match = re.search(r"\(COND (\w+) (\((?:posedge|negedge) [^()]+\))\)", line)
    value = r"\(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)"
    match = re.fullmatch(r"\s*\((SETUP|HOLD|RECOVERY|REMOVAL) \((posedge|negedge) ([^()]+)\) "
                         r"\(posedge ([^()]+)\) " + value + r"\)\s*", line)
    if match:
        kind, edge, data, clock = match.groups()[:4]
        limit = match.groups()[4:][pick] or match.groups()[4]
        return (kind, edge, data, condition, clock, float(limit))
    match = re.fullmatch(r"\s*\(WIDTH \((posedge|negedge) ([^()]+)\) " + value + r"\)\s*", line)
    if match:
        edge, pin = match.groups()[:2]
        limit = match.groups()[2:][pick] or match.groups()[2]
        return ("WIDTH", edge, pin, condition, None, float(limit))
    fail(f"unread timing check: {line.strip()}")


def pin_bit(pins, pin):
    """The net on one pin or one bit of a bus pin."""
    match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    if not match:
        return pins[pin]
    bits = [bit.strip() for bit in pins[match.group(1)].strip("{}").split(",")]
    return bits[len(bits) - 1 - int(match.group(2))]


EXEMPT = collections.Counter()

MACRO_CONDITIONS = {
    "A_MEN": "{MEN}",
    "A_RW_ACCESS": "(({WEN} | {REN}) & {MEN})",
    "A_W_ACCESS": "({WEN} & {MEN})",
}


def checkers(cell, name, pins, entries):
    """Checker instances for one cell, as lines of Verilog."""
    lines = []
    if cell.startswith("sg13g2_sdfrbpq"):
        names = {("SETUP", "posedge"): "SETUP_{}_RISE", ("SETUP", "negedge"): "SETUP_{}_FALL",
                 ("HOLD", "posedge"): "HOLD_{}_RISE", ("HOLD", "negedge"): "HOLD_{}_FALL"}
        parameters = {}
        for kind, edge, data, condition, clock, limit in entries:
            if kind in ("SETUP", "HOLD"):
                # A synchronizer's first stage samples an asynchronous input by design.
                if data == "D" and re.search(r"sync(_cell)?_stage_0_", name):
                    EXEMPT[kind] += 1
                    continue
                parameters[names[(kind, edge)].format(data)] = limit
            elif kind in ("RECOVERY", "REMOVAL"):
                # Synchronizer stages take rst_n as it comes from the pad.
                if re.search(r"sync(_cell)?_stage_\d+_", name):
                    EXEMPT[kind] += 1
                    continue
                parameters[kind] = limit
            elif data == "CLK":
                parameters["WIDTH_HIGH" if edge == "posedge" else "WIDTH_LOW"] = limit
            else:
                parameters["WIDTH_RESET"] = limit
        values = ", ".join(f".{key}({value:.4f})" for key, value in sorted(parameters.items()))
        ports = ", ".join(f".{pin}({pins[pin]})" for pin in ("CLK", "D", "SCD", "SCE", "RESET_B"))
        lines.append(f" flop_checks #({values}) check_{name} ({ports});")
        return lines
    pairs = collections.OrderedDict()
    widths = collections.OrderedDict()
    for kind, edge, data, condition, clock, limit in entries:
        if kind == "WIDTH":
            widths.setdefault(data, {})["HIGH" if edge == "posedge" else "LOW"] = limit
            continue
        if kind not in ("SETUP", "HOLD"):
            fail(f"{cell} has a {kind} check, which only the flops are expected to have")
        key = (data, clock, condition)
        pairs.setdefault(key, {})[f"{kind}_{'RISE' if edge == 'posedge' else 'FALL'}"] = limit
    for (data, clock, condition), parameters in pairs.items():
        enable = "1'b1"
        if condition:
            bist = condition.startswith("A_BIST_")
            template = MACRO_CONDITIONS.get(condition.replace("A_BIST_", "A_"))
            if template is None:
                fail(f"unknown timing check condition {condition} on {cell}")
            prefix = "A_BIST_" if bist else "A_"
            enable = template.format(MEN=pins[prefix + "MEN"], WEN=pins[prefix + "WEN"], REN=pins[prefix + "REN"])
        values = ", ".join(f".{key}({value:.4f})" for key, value in sorted(parameters.items()))
        label = re.sub(r"\W", "_", f"{data}_{clock}")
        lines.append(f" pin_checks #({values}) check_{name}_{label} (.CLOCK({pin_bit(pins, clock)}), "
                     f".DATA({pin_bit(pins, data)}), .ENABLE({enable}));")
    for pin, parameters in widths.items():
        values = ", ".join(f".{key}({value:.4f})" for key, value in sorted(parameters.items()))
        lines.append(f" width_checks #({values}) check_{name}_{pin} (.CLOCK({pin_bit(pins, pin)}));")
    return lines


# PIN DIRECTIONS
def pin_directions(model_files):
    directions = {}
    for path in model_files:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);(.*?)\bendmodule", text, re.S):
            name, header, body = match.groups()
            pins = {}
            for direction, _, port in ANSI_PORT.findall(header):
                pins[port] = direction
            for direction, _, names in DECLARATION.findall(body):
                for port in names.split(","):
                    port = port.strip()
                    if re.fullmatch(r"\w+", port):
                        pins[port] = direction
            directions[name] = pins
    return directions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--corner", choices=["min", "max"], required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--group", type=int, default=256)
    parser.add_argument("--smallest", type=float, default=0.005)
    parser.add_argument("--checks", default="",
                        help="check only the macros and the cells whose names match this expression")
    parser.add_argument("--netlist-out", required=True)
    parser.add_argument("--sdf-out", required=True)
    args = parser.parse_args()
    pick = 0 if args.corner == "min" else 2

    # NETLIST
    with open(args.netlist) as handle:
        text = handle.read()
    names = plain_names(text)
    text = ESCAPED.sub(lambda match: names[match.group(1)], text)
    header_end = text.index(";\n") + 2
    module_header = text[:header_end]
    instances = []
    first = None
    for match in INSTANCE.finditer(text, header_end):
        cell, name, body = match.groups()
        if cell in KEYWORDS:
            continue
        if first is None:
            first = match.start()
        pins = collections.OrderedDict(PIN.findall(body))
        instances.append([cell, name, pins])
    if not instances:
        fail(f"no instances found in {args.netlist}")
    declarations = text[header_end:first]
    if "assign" in text[first:]:
        fail("the netlist has assign statements, which this script does not carry over")
    top_inputs = set()
    top_outputs = set()
    for direction, width, ports in DECLARATION.findall(module_header + declarations):
        for port in ports.split(","):
            port = port.strip()
            bits = [port]
            if width:
                high, low = (int(value) for value in width.strip("[]").split(":"))
                bits = [f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            (top_inputs if direction == "input" else top_outputs).update(bits)

    # SDF
    # Icarus looks up every SDF instance and interconnect by a linear search through the whole scope, which takes
    # hours on a flat netlist of 100,000 cells. Wire delays are therefore folded into the netlist as delayed
    # assignments, and the standard cells are put into modules of a few hundred instances each, below the top.
    with open(args.sdf) as handle:
        sdf = handle.read().rstrip()
    if not sdf.endswith(")"):
        fail(f"{args.sdf} is cut short")
    sdf = sdf[:-1]
    cells = re.split(r"\n \(CELL\n", sdf)
    sdf_header = cells[0]
    wire_delays = {}
    unmatched = []
    instance_names = {instance[1] for instance in instances}
    top_cell = None
    kept_cells = []
    check_counts = collections.Counter()
    checks = {}
    unchecked = 0
    dropped_paths = 0
    for cell in cells[1:]:
        cell = SDF_PATH.sub(lambda match: "/".join(names.get(part, part) for part in sdf_parts(match.group(0)))
                            if "\\" in match.group(0) else match.group(0), cell)
        if "(INSTANCE)" in cell:
            top_cell = cell
            continue
        # Icarus evaluates no timing check. The checks go into the netlist as checker instances instead.
        block = re.search(r"\n  \(TIMINGCHECK\n(.*?)\n  \)", cell, flags=re.S)
        if block:
            instance = re.search(r"\(INSTANCE (\S+)\)", cell).group(1)
            entries = [timing_check(line, pick) for line in block.group(1).splitlines()]
            for entry in entries:
                check_counts[entry[0]] += 1
            macro = re.search(r'\(CELLTYPE "RM_', cell) is not None
            if not args.checks or macro or re.search(args.checks, instance):
                checks[instance] = entries
            else:
                unchecked += len(entries)
            cell = cell[:block.start()] + cell[block.end():]
        if re.search(r"\(IOPATH \S+ \w+\[\d+\]", cell):
            cell = bus_paths(cell)
        # The kit's tristate pad model has no path from its enable, so TDO turns on and off with no delay.
        if "sg13g2_IOPadTri" in cell:
            dropped_paths += len(re.findall(r"\(IOPATH c2p_en ", cell))
            cell = re.sub(r"\n\s*\(IOPATH c2p_en pad [^\n]*", "", cell)
        kept_cells.append(cell)
    if top_cell is None:
        fail(f"{args.sdf} has no interconnect section")
    for line in top_cell.splitlines():
        match = re.match(r"\s*\(INTERCONNECT (\S+) (\S+) (.*)\)\s*$", line)
        if not match:
            continue
        source, sink, values = match.groups()
        triples = TRIPLE.findall(values)
        if not triples:
            fail(f"unread interconnect delay: {line.strip()}")
        rise, fall = (float(triple[pick] or triple[0] or 0.0) for triple in (triples * 2)[:2])
        sink_instance = sink.split("/")[0]
        if "/" in sink and sink_instance not in instance_names:
            unmatched.append(sink)
            continue
        wire_delays[(source, sink)] = (rise, fall)

    # FOLD WIRE DELAYS
    directions = pin_directions(args.models)
    for cell, name, pins in instances:
        if cell not in directions:
            fail(f"no model with the pins of {cell}")
        for pin, expression in pins.items():
            if pin not in directions[cell]:
                fail(f"{cell} has no pin {pin}")
    sink_delay = {}
    for (source, sink), delay in wire_delays.items():
        sink_delay[sink] = (source, delay)
    assigns = collections.defaultdict(list)
    extra_wires = collections.defaultdict(list)
    folded = 0
    small = 0
    # GROUPS
    # Pads and macros stay in the top, so that their ports and the bench's probes keep their names.
    top_level = {}
    for cell, name, pins in instances:
        top_level[name] = not cell.startswith("sg13g2_") or cell.startswith("sg13g2_IOPad")
    group_of = {}
    group = 0
    count = 0
    for cell, name, pins in instances:
        if top_level[name]:
            group_of[name] = None
            continue
        group_of[name] = group
        count += 1
        if count == args.group:
            group += 1
            count = 0

    counter = 0
    for cell, name, pins in instances:
        for pin, expression in list(pins.items()):
            direction = directions[cell][pin]
            bits = [bit.strip() for bit in expression.strip("{}").split(",")] if expression.startswith("{") else [expression]
            width = len(bits)
            changed = False
            for position, bit in enumerate(bits):
                pin_name = pin if not expression.startswith("{") else f"{pin}[{width - 1 - position}]"
                key = f"{name}/{pin_name}"
                delay = None
                if direction == "input" and key in sink_delay:
                    delay = sink_delay.pop(key)[1]
                elif direction == "inout" and bit in top_inputs and (bit, key) in wire_delays:
                    delay = wire_delays[(bit, key)]
                if direction == "inout" and bit in top_outputs and (key, bit) in wire_delays:
                    rise, fall = wire_delays[(key, bit)]
                    counter += 1
                    wire = f"wire_delay_{counter}"
                    extra_wires[None].append(wire)
                    assigns[None].append(f" assign #({rise:.4f}, {fall:.4f}) {bit} = {wire};")
                    bits[position] = wire
                    changed = True
                    folded += 1
                    continue
                if delay is None:
                    continue
                if max(delay) < args.smallest:
                    small += 1
                    continue
                counter += 1
                wire = f"wire_delay_{counter}"
                where = group_of[name]
                extra_wires[where].append(wire)
                assigns[where].append(f" assign #({delay[0]:.4f}, {delay[1]:.4f}) {wire} = {bit};")
                bits[position] = wire
                changed = True
                folded += 1
            if changed:
                pins[pin] = "{" + ", ".join(bits) + "}" if expression.startswith("{") else bits[0]
    sub_picosecond = sum(1 for key in sink_delay)

    # With A_CLK and A_BIST_CLK on one net, Icarus names both path sources A_BIST_CLK and the A_CLK path of
    # the SDF matches nothing. A zero-delay copy of the net keeps the two pins apart.
    for cell, name, pins in instances:
        if cell.startswith("RM_") and pins.get("A_CLK") == pins.get("A_BIST_CLK"):
            counter += 1
            wire = f"wire_delay_{counter}"
            extra_wires[None].append(wire)
            assigns[None].append(f" assign #(0.0000, 0.0000) {wire} = {pins['A_BIST_CLK']};")
            pins["A_BIST_CLK"] = wire

    # GROUP PORTS
    drivers = collections.defaultdict(set)
    readers = collections.defaultdict(set)
    for cell, name, pins in instances:
        where = group_of[name]
        for pin, expression in pins.items():
            bits = [bit.strip() for bit in expression.strip("{}").split(",")]
            for bit in bits:
                if directions[cell][pin] == "output":
                    drivers[bit].add(where)
                else:
                    readers[bit].add(where)
    for where, lines in assigns.items():
        for line in lines:
            target, source = re.match(r" assign #\([^)]*\) (\S+) = (\S+);", line).groups()
            drivers[target].add(where)
            readers[source].add(where)
    for port in top_inputs:
        drivers[port].add(None)
    for port in top_outputs:
        readers[port].add(None)

    members = collections.defaultdict(list)
    for cell, name, pins in instances:
        members[group_of[name]].append((cell, name, pins))
    group_ports = {}
    for where in members:
        if where is None:
            continue
        inputs, outputs, internal = [], [], []
        touched = set()
        for cell, name, pins in members[where]:
            for expression in pins.values():
                touched.update(bit.strip() for bit in expression.strip("{}").split(","))
        for line in assigns[where]:
            target, source = re.match(r" assign #\([^)]*\) (\S+) = (\S+);", line).groups()
            touched.update((target, source))
        for net in sorted(touched):
            inside = where in drivers[net]
            outside_read = any(other != where for other in readers[net])
            if inside and outside_read:
                outputs.append(net)
            elif inside:
                internal.append(net)
            elif not drivers[net]:
                fail(f"net {net} has no driver")
            else:
                inputs.append(net)
        group_ports[where] = (inputs, outputs, internal)

    def port_name(net):
        return re.sub(r"[^A-Za-z0-9_]", "_", net)

    checker_count = 0
    with open(args.netlist_out, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for where in sorted(key for key in members if key is not None):
            inputs, outputs, internal = group_ports[where]
            mapping = {net: port_name(net) for net in inputs + outputs + internal}
            out.write(f"module palmchat_bf_cells_{where} (\n")
            out.write(",\n".join(f"    {mapping[net]}" for net in inputs + outputs))
            out.write(");\n")
            for net in inputs:
                out.write(f" input {mapping[net]};\n")
            for net in outputs:
                out.write(f" output {mapping[net]};\n")
            for net in internal:
                out.write(f" wire {mapping[net]};\n")
            for line in assigns[where]:
                delay, target, source = re.match(r" assign (#\([^)]*\)) (\S+) = (\S+);", line).groups()
                out.write(f" assign {delay} {mapping[target]} = {mapping[source]};\n")
            for cell, name, pins in members[where]:
                connections = []
                for pin, expression in pins.items():
                    bits = [mapping[bit.strip()] for bit in expression.strip("{}").split(",")]
                    value = "{" + ", ".join(bits) + "}" if expression.startswith("{") else bits[0]
                    connections.append(f".{pin}({value})")
                out.write(f" {cell} {name} ({', '.join(connections)});\n")
            for cell, name, pins in members[where]:
                if name in checks:
                    mapped = {pin: "{" + ", ".join(mapping[bit.strip()] for bit in value.strip("{}").split(",")) + "}"
                              if value.startswith("{") else mapping[value] for pin, value in pins.items()}
                    for line in checkers(cell, name, mapped, checks[name]):
                        out.write(line + "\n")
                        checker_count += 1
            out.write("endmodule\n\n")

        out.write(module_header)
        out.write(declarations)
        for wire in extra_wires[None]:
            out.write(f" wire {wire};\n")
        for line in assigns[None]:
            out.write(line + "\n")
        for cell, name, pins in members[None]:
            connections = [f".{pin}({expression})" for pin, expression in pins.items()]
            out.write(f" {cell} {name} ({', '.join(connections)});\n")
        for cell, name, pins in members[None]:
            if name in checks:
                for line in checkers(cell, name, pins, checks[name]):
                    out.write(line + "\n")
                    checker_count += 1
        for where in sorted(key for key in members if key is not None):
            inputs, outputs, _ = group_ports[where]
            connections = [f".{port_name(net)}({net})" for net in inputs + outputs]
            out.write(f" palmchat_bf_cells_{where} cells_{where} ({', '.join(connections)});\n")
        out.write("endmodule\n")

    # Every instance but the tie cells and supply pads must have delays.
    timed = {re.search(r"\(INSTANCE (\S+)\)", cell).group(1) for cell in kept_cells}
    untimed = collections.Counter(cell for cell, name, pins in instances if name not in timed)
    for cell in untimed:
        if not re.fullmatch(r"sg13g2_tie(hi|lo)|sg13g2_IOPad(IO)?V(dd|ss)", cell):
            fail(f"{untimed[cell]} instances of {cell} have no SDF cell")

    with open(args.sdf_out, "w") as out:
        out.write(sdf_header.rstrip("\n") + "\n")
        for cell in kept_cells:
            match = re.search(r"\(INSTANCE (\S+)\)", cell)
            if not match or match.group(1) not in group_of:
                fail(f"SDF instance not in the netlist: {cell[:200]}")
            where = group_of[match.group(1)]
            if where is not None:
                cell = cell.replace(f"(INSTANCE {match.group(1)})", f"(INSTANCE cells_{where}/{match.group(1)})", 1)
            out.write(" (CELL\n" + cell.rstrip("\n") + "\n")
        out.write(")\n")

    print(f"PREPARE {len(instances)} instances, {len(members) - 1} groups of up to {args.group} standard cells")
    print(f"PREPARE {len(names)} escaped identifiers renamed")
    print(f"PREPARE {len(kept_cells)} SDF cells kept, {len(wire_delays)} wire delays, {folded} folded into the netlist, "
          f"{small} under {args.smallest * 1000:.0f} ps left out, {sub_picosecond} with no pin in the netlist")
    print(f"PREPARE {len(unmatched)} wire delays to instances that the netlist does not have "
          f"({', '.join(sorted(set(sink.split('/')[0] for sink in unmatched))[:3])} ...)")
    print(f"PREPARE instances without delays: " + ", ".join(f"{cell} {count}" for cell, count in sorted(untimed.items())))
    print(f"PREPARE {dropped_paths} tristate enable paths left out")
    print(f"PREPARE {checker_count} checker instances for {len(checks)} cells with timing checks, "
          f"{unchecked} checks of other cells left out" + (f" (checked: macros and {args.checks})" if args.checks else ""))
    print("PREPARE synchronizer checks left out: " + ", ".join(f"{kind} {count}" for kind, count in sorted(EXEMPT.items())))
    print("PREPARE timing checks read: " + ", ".join(f"{kind} {count}" for kind, count in sorted(check_counts.items())))


if __name__ == "__main__":
    main()
