#!/usr/bin/env python3
# ============================================================================
# handoff_liberty.py  Liberty model against the signed-off block's port timing
# ============================================================================

import argparse
import json
import math
import re
import sys

# A model may differ from the flat block by at most this much in any port's
# slack. It is below the 8 ps hold uncertainty, the smallest margin that the
# top keeps, and ten times the interpolation error of the model against the
# parasitics it was written from (0.4 ps).
SLACK_TOLERANCE_PS = 5.0

# Clock insertion of the model against the flat block, both without drive
# and derates
CLOCK_TOLERANCE_PS = 5.0

# The flat block's mean register arrival, with sign-off's drive and derates,
# against sign-off's own figure. It shows that the flat session times the
# block as sign-off did.
MEAN_TOLERANCE_PS = 1.0

# Input capacitance, absolute or relative, whichever is wider. 0.05 fF moves
# a delay by well under 1 ps at the drive that the constraints give.
CAP_TOLERANCE_FF = 0.05
CAP_TOLERANCE_SHARE = 0.03

CLOCKS = ("clk", "apb_clk")

CHECKS = ("setup", "hold")
TRANSITIONS = ("rise", "fall")

GROUPS = [
    ("stream_in", r"s_axis_.*"),
    ("stream_out", r"m_axis_.*"),
    ("apb", r"apb_p.*"),
    ("scan", r"scan_(in|out)\[.*"),
    ("reset", r"(rst_n|apb_rst_n)"),
]


LABEL = "handoff-liberty"


def fail(text):
    print(f"{LABEL}: FAIL, {text}")
    sys.exit(1)


def number(text):
    if text in ("INF", "inf"):
        return math.inf
    if text in ("-INF", "-inf"):
        return -math.inf
    try:
        return float(text)
    except ValueError:
        fail(f"no number in '{text}'")


def read_ports(path):
    ports, latency, means = {}, {}, {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "port" and len(fields) == 9:
            name, direction, setup_rise, setup_fall, hold_rise, hold_fall, low, high = fields[1:]
            slacks = {
                ("setup", "rise"): number(setup_rise),
                ("setup", "fall"): number(setup_fall),
                ("hold", "rise"): number(hold_rise),
                ("hold", "fall"): number(hold_fall),
            }
            ports[name] = {
                "direction": direction,
                "slacks": slacks,
                "setup": min(slacks[("setup", "rise")], slacks[("setup", "fall")]),
                "hold": min(slacks[("hold", "rise")], slacks[("hold", "fall")]),
                "cap": None if high == "-" else number(high),
            }
        elif fields[0] == "latency" and len(fields) == 4:
            latency[fields[1]] = (number(fields[2]), number(fields[3]))
        elif fields[0] == "mean" and len(fields) == 4:
            means[fields[1]] = (number(fields[2]), int(fields[3]))
        else:
            fail(f"{path} holds a line that does not parse: {line}")
    if not ports:
        fail(f"{path} holds no ports")
    return ports, latency, means


def group_of(name):
    for group, pattern in GROUPS:
        if re.fullmatch(pattern, name):
            return group
    return None


def case_ports(sdc_file):
    found = set()
    for line in open(sdc_file):
        match = re.match(r"\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}]+)\}?\]", line)
        if match:
            found.update(match.group(1).split())
    return found


def liberty_pins(lib_file):
    text = open(lib_file).read()
    pins = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        entry = {}
        cap = re.search(r"^\s*capacitance\s*:\s*([-0-9.eE]+)\s*;", body, re.M)
        if cap:
            entry["cap"] = float(cap.group(1))
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            match = re.search(r"timing_type\s*:\s*" + kind + r"\s*;.*?cell_rise\s*\(\s*\w+\s*\)\s*\{\s*values\s*\(\s*\"([^\"]+)\"", body, re.S)
            if match:
                entry[kind] = float(match.group(1).split(",")[0])
        pins[name] = entry
    if not pins:
        fail(f"{lib_file} holds no pins")
    return pins


def compare_arcs(arguments):
    block, block_latency, block_means = read_ports(arguments.block)
    model, _, _ = read_ports(arguments.model)
    pins = liberty_pins(arguments.lib)
    held = case_ports(arguments.sdc)
    corner = arguments.corner
    print(f"read: {arguments.block} (flat block, sign-off's parasitics), {arguments.model} (model in a wrapper), {arguments.lib}")
    print(f"tolerances: slack {SLACK_TOLERANCE_PS} ps, clock insertion {CLOCK_TOLERANCE_PS} ps, "
          f"input capacitance {CAP_TOLERANCE_FF} fF or {CAP_TOLERANCE_SHARE:.0%}")

    misses = []
    if set(block) != set(model):
        misses.append(f"ports differ: {sorted(set(block) ^ set(model))[:5]}")

    # Port arcs by way of each port's slack under zero budgets, for each
    # check and each data transition at the port
    summary = {}
    for name in sorted(set(block) & set(model)):
        if name in CLOCKS or name in held:
            continue
        group = group_of(name) or "other"
        for check in CHECKS:
            key = (group, block[name]["direction"], check)
            entry = summary.setdefault(key, {"ports": set(), "paths": 0, "open": 0, "low": math.inf, "high": -math.inf})
            for transition in TRANSITIONS:
                flat = block[name]["slacks"][(check, transition)]
                modelled = model[name]["slacks"][(check, transition)]
                if math.isinf(flat) and math.isinf(modelled):
                    entry["open"] += 1
                    continue
                if math.isinf(flat) != math.isinf(modelled):
                    misses.append(f"{name} {check} {transition}: a path in only one view (block {flat}, model {modelled})")
                    continue
                difference = modelled - flat
                entry["ports"].add(name)
                entry["paths"] += 1
                entry["low"] = min(entry["low"], difference)
                entry["high"] = max(entry["high"], difference)
                if abs(difference) > SLACK_TOLERANCE_PS:
                    misses.append(f"{name} {check} {transition}: model slack {modelled:.2f} ps, "
                                  f"block {flat:.2f} ps ({difference:+.2f})")
    print(f"port slack, model less block, in ps at {corner} over rising and falling data at the port "
          f"(positive: the model is optimistic):")
    print(f"  {'group':<11} {'dir':<6} {'check':<6} {'ports':>5} {'paths':>5} {'no path':>7} {'lowest':>8} {'highest':>8}")
    for (group, direction, check), entry in sorted(summary.items()):
        ports = len(entry["ports"])
        if entry["paths"]:
            low, high = f"{entry['low']:8.2f}", f"{entry['high']:8.2f}"
        else:
            low, high = f"{'-':>8}", f"{'-':>8}"
        print(f"  {group:<11} {direction:<6} {check:<6} {ports:5d} {entry['paths']:5d} {entry['open']:7d} {low} {high}")

    # Input capacitance
    worst_cap = (0.0, "")
    checked = 0
    for name, entry in sorted(block.items()):
        if entry["direction"] != "input" or name in held:
            continue
        if name not in pins or "cap" not in pins[name]:
            misses.append(f"{name} has no capacitance in {arguments.lib}")
            continue
        flat, modelled = entry["cap"], pins[name]["cap"]
        checked += 1
        difference = modelled - flat
        if abs(difference) > abs(worst_cap[0]):
            worst_cap = (difference, name)
        if abs(difference) > max(CAP_TOLERANCE_FF, CAP_TOLERANCE_SHARE * flat):
            misses.append(f"{name} capacitance {modelled:.4f} fF in the model, {flat:.4f} fF in the block")
    print(f"input capacitance: {checked} inputs, largest difference {worst_cap[0]:+.4f} fF at {worst_cap[1]}")

    # Clock insertion
    figures = json.load(open(arguments.report)).get("figures", {})
    for clock in CLOCKS:
        entry = pins.get(clock, {})
        if "min_clock_tree_path" not in entry or "max_clock_tree_path" not in entry:
            misses.append(f"{clock} has no clock tree path in {arguments.lib}")
            continue
        if clock not in block_latency or clock not in block_means:
            misses.append(f"no latency of {clock} in {arguments.block}")
            continue
        low, high = entry["min_clock_tree_path"], entry["max_clock_tree_path"]
        flat_low, flat_high = block_latency[clock]
        mean_key = f"clock_arrival_{clock}_func_{corner.upper()}_ns"
        if mean_key not in figures:
            misses.append(f"sign-off's report has no {mean_key}")
            continue
        signoff_mean = 1000.0 * figures[mean_key]
        flat_mean, registers = block_means[clock]
        print(f"clock {clock}: insertion {low:.1f} .. {high:.1f} ps in the model, {flat_low:.1f} .. {flat_high:.1f} ps in the block; "
              f"mean arrival {flat_mean:.2f} ps over {registers} registers, sign-off {signoff_mean:.2f} ps")
        if abs(low - flat_low) > CLOCK_TOLERANCE_PS or abs(high - flat_high) > CLOCK_TOLERANCE_PS:
            misses.append(f"{clock} insertion {low:.1f} .. {high:.1f} ps in the model, {flat_low:.1f} .. {flat_high:.1f} ps in the block")
        if abs(flat_mean - signoff_mean) > MEAN_TOLERANCE_PS:
            misses.append(f"{clock} mean arrival {flat_mean:.2f} ps in the block, {signoff_mean:.2f} ps at sign-off")
    return misses


def signoff_slacks(path):
    # Worst setup and hold slack through each port, from sign-off's own records
    found = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    rows = 0
    for line in lines:
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        rows += 1
        if len(fields) < 7:
            fail(f"{path} holds a slack line that does not parse: {line}")
        check = "setup" if fields[1] == "max" else "hold"
        value = 1000.0 * number(fields[-3])
        for name in (fields[-2], fields[-1]):
            key = (name, check)
            found[key] = min(found.get(key, math.inf), value)
    if not rows:
        fail(f"{path} holds no slack lines")
    return found


def compare_budgets(arguments):
    print(f"read: {', '.join(arguments.model_runs)} (model with the hand-off budgets), sign-off: {', '.join(arguments.signoff_runs)}")
    misses = []
    print(f"  {'corner':<6} {'check':<6} {'group':<11} {'dir':<6} {'ports':>5} {'model ps':>9} {'sign-off ps':>11}  sign")
    for model_run, signoff_run in zip(arguments.model_runs, arguments.signoff_runs):
        corner, check, model_file = model_run.split(":", 2)
        signoff_corner, signoff_check, signoff_file = signoff_run.split(":", 2)
        if (corner, check) != (signoff_corner, signoff_check):
            fail(f"runs {model_run} and {signoff_run} do not pair")
        model, _, _ = read_ports(model_file)
        signoff = signoff_slacks(signoff_file)
        worst = {}
        for name, entry in model.items():
            group = group_of(name)
            if group is None:
                continue
            key = (group, entry["direction"])
            slot = worst.setdefault(key, {"model": math.inf, "signoff": math.inf, "ports": 0, "seen": 0})
            slot["ports"] += 1
            slot["model"] = min(slot["model"], entry[check])
            if (name, check) in signoff:
                slot["seen"] += 1
                slot["signoff"] = min(slot["signoff"], signoff[(name, check)])
        for (group, direction), slot in sorted(worst.items()):
            if math.isinf(slot["model"]) and math.isinf(slot["signoff"]):
                continue
            same = (slot["model"] >= 0) == (slot["signoff"] >= 0)
            print(f"  {corner:<6} {check:<6} {group:<11} {direction:<6} {slot['ports']:5d} {slot['model']:9.1f} "
                  f"{slot['signoff']:11.1f}  {'same' if same else 'DIFFERS'}")
            if math.isinf(slot["model"]) != math.isinf(slot["signoff"]):
                misses.append(f"{corner} {check} {group} {direction}: a path in only one view")
            elif not same:
                misses.append(f"{corner} {check} {group} {direction}: model {slot['model']:.1f} ps, sign-off {slot['signoff']:.1f} ps")
    return misses


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    arcs = commands.add_parser("arcs")
    arcs.add_argument("--corner", required=True)
    arcs.add_argument("--block", required=True)
    arcs.add_argument("--model", required=True)
    arcs.add_argument("--lib", required=True)
    arcs.add_argument("--sdc", required=True)
    arcs.add_argument("--report", required=True)
    budgets = commands.add_parser("budgets")
    budgets.add_argument("--model-runs", nargs="+", required=True)
    budgets.add_argument("--signoff-runs", nargs="+", required=True)
    arguments = parser.parse_args()

    global LABEL
    LABEL = f"handoff-liberty {arguments.corner}" if arguments.command == "arcs" else "handoff-toplevel"
    if arguments.command == "arcs":
        misses = compare_arcs(arguments)
    else:
        misses = compare_budgets(arguments)
    kinds = {}
    for miss in misses:
        kind = next((word for word in ("setup", "hold", "capacitance", "insertion", "mean") if f" {word}" in miss), "other")
        kinds[kind] = kinds.get(kind, 0) + 1
    if misses:
        print("misses by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    for miss in misses[:20]:
        print(f"  miss: {miss}")
    if len(misses) > 20:
        print(f"  ... and {len(misses) - 20} more")
    if misses:
        print(f"{LABEL}: FAIL, {len(misses)} misses")
        sys.exit(1)
    print(f"{LABEL}: PASS")


if __name__ == "__main__":
    main()
