#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tempfile

KIT_LIBRARIES = "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
CORNER = "typ_1p20V_25C"
MACRO_PINS = ("A_CLK", "A_MEN", "A_WEN", "A_REN", "A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN")


class InputError(Exception):
    pass


# LIBERTY

def clock_energies(path):
    """Internal energy in pJ of one rising A_CLK edge, keyed by (men, wen, ren)."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    start = text.find("pin(A_CLK)")
    end = text.find("pin(", start + 10)
    if start < 0:
        raise InputError(f"{path} has no A_CLK pin")
    groups = re.findall(r'when\s*:\s*"([^"]*)"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([-0-9.eE+]+)\)',
                        text[start:end])
    if not groups:
        raise InputError(f"{path} has no internal power on A_CLK")
    energies = {}
    for men in (0, 1):
        for wen in (0, 1):
            for ren in (0, 1):
                energy = 0.0
                for condition, value in groups:
                    expression = condition.replace("!", " not ").replace("&", " and ").replace("|", " or ")
                    if eval(expression, {}, {"A_MEN": men, "A_WEN": wen, "A_REN": ren}):
                        energy += float(value)
                energies[(men, wen, ren)] = energy
    leakage = re.search(r"cell_leakage_power\s*:\s*([-0-9.eE+]+)", text)
    energies["leakage_mw"] = float(leakage.group(1)) * 1e-6 if leakage else 0.0
    return energies


def macro_name(address_bits, data_bits):
    words = 1 << address_bits
    return f"RM_IHPSG13_1P_{words}x{data_bits}_c2_bm_bist"


# VCD

def read_window(path):
    """Counts the accesses of every macro at each rising edge of its clock, with the values before the edge."""
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    scopes = []
    variables = {}
    widths = {}
    timescale_ps = None
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                scope = ".".join(scopes)
                name = words[4]
                if name in MACRO_PINS or name in ("A_ADDR", "A_DIN"):
                    variables.setdefault(words[3], []).append((scope, name))
                    widths[(scope, name)] = int(words[2])
            elif words[0] == "$timescale":
                rest = " ".join(words[1:])
                while "$end" not in rest:
                    rest += " " + next(handle).strip()
                match = re.match(r"\s*(\d+)\s*(s|ms|us|ns|ps|fs)", rest)
                scale = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
                timescale_ps = int(match.group(1)) * scale[match.group(2)]
            elif words[0] == "$enddefinitions":
                break
        macros = {}
        for (scope, name), width in widths.items():
            macros.setdefault(scope, {})[name] = width
        macros = {scope: pins for scope, pins in macros.items()
                  if all(pin in pins for pin in MACRO_PINS + ("A_ADDR", "A_DIN"))}
        if not macros:
            raise InputError(f"{path} holds no macro with the kit's BIST pins")
        if timescale_ps is None:
            raise InputError(f"{path} has no timescale")
        state = {(scope, pin): 0 for scope in macros for pin in MACRO_PINS}
        counts = {scope: {"read": 0, "write": 0, "kinds": {}} for scope in macros}
        concurrent = 0
        first_time = None
        time = None
        pending = []

        def settle():
            nonlocal concurrent
            rising = set()
            for key, value in pending:
                scope, pin = key
                if pin == "A_CLK" and value == 1 and state[key] == 0:
                    rising.add(scope)
            active = 0
            for scope in rising:
                bist = state[(scope, "A_BIST_EN")]
                prefix = "A_BIST_" if bist else "A_"
                men = state[(scope, prefix + "MEN")]
                wen = state[(scope, prefix + "WEN")]
                ren = state[(scope, prefix + "REN")]
                kinds = counts[scope]["kinds"]
                kinds[(men, wen, ren)] = kinds.get((men, wen, ren), 0) + 1
                if men and wen:
                    counts[scope]["write"] += 1
                elif men and ren:
                    counts[scope]["read"] += 1
                active += men
            concurrent = max(concurrent, active)
            for key, value in pending:
                state[key] = value
            pending.clear()

        for line in handle:
            if not line.strip():
                continue
            head = line[0]
            if head == "#":
                settle()
                time = int(line[1:])
                if first_time is None:
                    first_time = time
                continue
            if head in "01xzXZ":
                code = line[1:].strip()
                value = 1 if head == "1" else 0
            elif head in "bB":
                value_text, code = line[1:].split()
                value = 1 if value_text.strip("0") == "1" else 0
            else:
                continue
            for key in variables.get(code, ()):
                if key[1] in MACRO_PINS:
                    pending.append((key, value))
        settle()
    if first_time is None or time == first_time:
        raise InputError(f"{path} holds no time window")
    window_ns = (time - first_time) * timescale_ps / 1000.0
    for scope, pins in macros.items():
        counts[scope]["macro"] = macro_name(pins["A_ADDR"], pins["A_DIN"])
    return counts, window_ns, concurrent


# FUNCTIONAL PEAK

def functional_peak(path):
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise InputError(f"cannot read the power figures of {path}: {error}")
    if "power_mw" not in figures or "macro_power_mw" not in figures:
        raise InputError(f"{path} has no power_mw or macro_power_mw figure")
    return float(figures["power_mw"]), float(figures["macro_power_mw"])


# JUDGEMENT

def judge(vcd, report, libraries):
    counts, window_ns, concurrent = read_window(vcd)
    energies = {}
    sram_mw = 0.0
    for scope in sorted(counts):
        macro = counts[scope]["macro"]
        if macro not in energies:
            energies[macro] = clock_energies(os.path.join(libraries, f"{macro}_{CORNER}.lib"))
        energy_pj = sum(energies[macro][kind] * number for kind, number in counts[scope]["kinds"].items())
        power_mw = energy_pj / window_ns + energies[macro]["leakage_mw"]
        sram_mw += power_mw
        if counts[scope]["read"] + counts[scope]["write"]:
            print(f"mbist_power: {scope} ({macro}) {counts[scope]['read']} reads, "
                  f"{counts[scope]['write']} writes, {power_mw:.2f} mW")
    print(f"mbist_power: window {window_ns:.0f} ns, at most {concurrent} macros in one cycle")
    print(f"mbist_power: SRAM {sram_mw:.2f} mW from the accesses (estimate, {CORNER} Liberty)")

    # The logic and clock tree are idle apart from the controller during MBIST, so their share of the burst is
    # taken as an upper bound for them.
    peak_mw, peak_macro_mw = functional_peak(report)
    rest_mw = peak_mw - peak_macro_mw
    mbist_mw = sram_mw + rest_mw
    print(f"mbist_power: rest {rest_mw:.2f} mW as in the burst")
    print(f"mbist_power {mbist_mw:.2f} mW against the functional peak {peak_mw:.2f} mW "
          f"(SRAM {sram_mw:.2f} against {peak_macro_mw:.2f} mW)")
    if mbist_mw >= peak_mw:
        print("mbist_power FAIL")
        return 1
    print("mbist_power PASS")
    return 0


# SELF-TEST

def write_vcd(path, active_macros, cycles):
    lines = ["$timescale 1ps $end", "$scope module dut $end"]
    for index in range(14):
        lines.append(f"$scope module macro{index} $end")
        for number, pin in enumerate(MACRO_PINS):
            lines.append(f"$var wire 1 m{index}p{number} {pin} $end")
        lines.append(f"$var wire 9 m{index}a A_ADDR [8:0] $end")
        lines.append(f"$var wire 64 m{index}d A_DIN [63:0] $end")
        lines.append("$upscope $end")
    lines += ["$upscope $end", "$enddefinitions $end", "#0"]
    for index in range(14):
        for number, pin in enumerate(MACRO_PINS):
            on = pin in ("A_BIST_EN", "A_BIST_MEN", "A_BIST_REN") and index < active_macros
            lines.append(f"{int(on)}m{index}p{number}")
    for cycle in range(cycles):
        lines.append(f"#{cycle * 8510 + 4255}")
        lines += [f"1m{index}p0" for index in range(14)]
        lines.append(f"#{cycle * 8510 + 8510}")
        lines += [f"0m{index}p0" for index in range(14)]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def self_test(libraries):
    cases = [
        ("three 512x64 macros marched at once", 3, True),
        ("all fourteen 512x64 macros marched at once", 14, False),
    ]
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        report = os.path.join(folder, "report.json")
        with open(report, "w") as handle:
            json.dump({"figures": {"power_mw": 60.0, "macro_power_mw": 30.0}}, handle)
        for label, active, passes in cases:
            vcd = os.path.join(folder, f"window{active}.vcd")
            write_vcd(vcd, active, 200)
            print(f"self-test: {label}, synthetic peak of 60 mW with 30 mW of SRAM")
            status = judge(vcd, report, libraries)
            if (status == 0) != passes:
                print(f"self-test: {label} gave the wrong verdict")
                failures += 1
        print("self-test: a missing report")
        try:
            judge(os.path.join(folder, "window3.vcd"), os.path.join(folder, "missing.json"), libraries)
            print("self-test: a missing report was not refused")
            failures += 1
        except InputError as error:
            print(f"mbist_power: {error}")
            print("mbist_power FAIL")
    print("self-test PASS" if failures == 0 else "self-test FAIL")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="power of the MBIST march against the functional peak")
    parser.add_argument("--vcd", default="build/own_power/bench/mbist_window.vcd")
    parser.add_argument("--report", default="build/signoff/palmchat_bf/report.json")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if "PDK_ROOT" not in os.environ:
        print("mbist_power: PDK_ROOT is not set")
        print("mbist_power FAIL")
        return 1
    libraries = os.path.join(os.environ["PDK_ROOT"], KIT_LIBRARIES)
    if arguments.self_test:
        return self_test(libraries)
    try:
        return judge(arguments.vcd, arguments.report, libraries)
    except InputError as error:
        print(f"mbist_power: {error}")
        print("mbist_power FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
