#!/usr/bin/env python3
# ============================================================================
# port_table.py  Port table of mvr from its hand-off views
# ============================================================================

import argparse
import os
import re
import sys
from collections import OrderedDict


class ViewError(Exception):
    pass


# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

def read_pin_order(path):
    pins = OrderedDict()
    with open(path) as source:
        lines = [line for line in source.read().splitlines() if not line.startswith("#")]
    if not lines or lines[0].split() != ["pin", "side", "layer", "position_um"]:
        raise ViewError(f"{path}: no header line 'pin side layer position_um'")
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("west", "north", "east", "south"):
            raise ViewError(f"{path}:{number}: unread line: {line}")
        name, side, layer, position = fields
        if name in pins:
            raise ViewError(f"{path}:{number}: pin {name} listed twice")
        pins[name] = {"side": side, "layer": layer, "position": float(position)}
    if not pins:
        raise ViewError(f"{path}: no pins")
    return pins


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

def read_abstract(path):
    with open(path) as source:
        text = source.read()
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        layers = sorted(set(re.findall(r"LAYER\s+(\w+)", body)))
        if not direction or not use or not layers:
            raise ViewError(f"{path}: pin {name} lacks a direction, use or layer")
        pins[name] = {"direction": direction.group(1).lower(), "use": use.group(1), "layers": layers}
    if not pins:
        raise ViewError(f"{path}: no PIN blocks")
    return pins


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'\s+|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ViewError(f"Liberty: unread text near: {text[position:position + 40]!r}")
        position = match.end()
        token = match.group(0)
        if not token.isspace():
            yield token


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    with open(path) as source:
        tokens = list(liberty_tokens(source.read()))
    position = 0

    def parse_group_body():
        nonlocal position
        body = {"attributes": {}, "complex": [], "groups": []}
        while True:
            if position >= len(tokens):
                raise ViewError(f"{path}: group not closed")
            name = tokens[position]
            if name == "}":
                position += 1
                return body
            if name == ";":
                position += 1
                continue
            following = tokens[position + 1]
            if following == ":":
                value = tokens[position + 2]
                position += 3
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                body["attributes"][name] = unquote(value)
            elif following == "(":
                position += 2
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(unquote(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group = parse_group_body()
                    group["kind"] = name
                    group["name"] = arguments[0] if arguments else ""
                    body["groups"].append(group)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    body["complex"].append((name, arguments))
            else:
                raise ViewError(f"{path}: unread statement at {name} {following}")

    if tokens[:2] != ["library", "("]:
        raise ViewError(f"{path}: not a Liberty library")
    while tokens[position] != "{":
        position += 1
    position += 1
    return parse_group_body()


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").replace(",", " ").split()]


def table_at_load(table, templates, load, where):
    template = templates.get(table["name"])
    if template is None:
        raise ViewError(f"{where}: no template {table['name']}")
    values = []
    for name, arguments in table["complex"]:
        if name == "values":
            values = [numbers(row) for row in arguments]
    if not values:
        raise ViewError(f"{where}: table without values")
    variables = template["variables"]
    if "total_output_net_capacitance" not in variables:
        raise ViewError(f"{where}: template {table['name']} is not indexed by load")
    axis = variables.index("total_output_net_capacitance")
    loads = template["indices"][axis]
    if len(variables) == 1:
        rows = [values[0]]
    elif axis == 1:
        rows = values
    else:
        rows = [list(column) for column in zip(*values)]

    # Worst over the other index, linear in load between the table's points
    results = []
    for row in rows:
        if len(row) != len(loads):
            raise ViewError(f"{where}: table size differs from its template")
        if load <= loads[0]:
            low = 0
        elif load >= loads[-1]:
            low = len(loads) - 2
        else:
            low = max(index for index, point in enumerate(loads) if point <= load)
            low = min(low, len(loads) - 2)
        span = loads[low + 1] - loads[low]
        fraction = (load - loads[low]) / span
        results.append(row[low] + fraction * (row[low + 1] - row[low]))
    return max(results)


def read_liberty(path, cell_name):
    library = parse_liberty(path)
    templates = {}
    for group in library["groups"]:
        if group["kind"] == "lu_table_template":
            variables = [group["attributes"][key] for key in ("variable_1", "variable_2", "variable_3")
                         if key in group["attributes"]]
            indices = []
            for name, arguments in group["complex"]:
                if name.startswith("index_"):
                    indices.append(numbers(arguments[0]))
            templates[group["name"]] = {"variables": variables, "indices": indices}
    cells = [group for group in library["groups"] if group["kind"] == "cell" and group["name"] == cell_name]
    if len(cells) != 1:
        raise ViewError(f"{path}: no single cell {cell_name}")

    pins = {}

    def collect(group):
        for member in group["groups"]:
            if member["kind"] == "pin":
                pins[member["name"]] = member
            elif member["kind"] == "bus":
                collect(member)

    collect(cells[0])
    return pins, templates


def output_slew(pin, templates, load, where):
    worst = None
    for timing in pin["groups"]:
        if timing["kind"] != "timing":
            continue
        for table in timing["groups"]:
            if table["kind"] in ("rise_transition", "fall_transition"):
                value = table_at_load(table, templates, load, where)
                worst = value if worst is None else max(worst, value)
    if worst is None:
        raise ViewError(f"{where}: output without transition tables")
    return worst


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

IGNORED_COMMANDS = {
    "current_design", "set_clock_uncertainty", "set_propagated_clock", "set_false_path",
    "set_timing_derate", "set_driving_cell",
}


def read_constraints(path):
    with open(path) as source:
        text = source.read().replace("\\\n", " ")
    clocks = {}
    delays = {}
    loads = {}
    cases = {}
    bounds = {}
    for number, line in enumerate(text.splitlines(), start=1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        line_without_pins = re.sub(r"-reference_pin\s+\[get_pins\s+\{[^}]*\}\]", "", line)
        ports = " ".join(re.findall(r"\[get_ports\s+\{([^}]*)\}\]", line_without_pins)).split()
        if command == "create_clock":
            name = re.search(r"-name\s+(\S+)", line)
            period = re.search(r"-period\s+([-\d.]+)", line)
            if not name or not period or len(ports) != 1:
                raise ViewError(f"{path}:{number}: unread clock: {line}")
            clocks[ports[0]] = (name.group(1), float(period.group(1)))
        elif command in ("set_input_delay", "set_output_delay"):
            value = re.match(r"\S+\s+([-\d.]+)\s", line)
            clock = re.search(r"-clock\s+\[get_clocks\s+\{([^}]*)\}\]", line)
            if not value or not clock or not ports:
                raise ViewError(f"{path}:{number}: unread delay: {line}")
            sides = [side for side in ("min", "max") if f"-{side}" in line.split()] or ["min", "max"]
            for port in ports:
                entry = delays.setdefault(port, {"clocks": set(), "min": [], "max": []})
                entry["clocks"].add(clock.group(1))
                for side in sides:
                    entry[side].append(float(value.group(1)))
        elif command == "set_load":
            value = re.search(r"-pin_load\s+([-\d.]+)", line)
            if not value or not ports:
                raise ViewError(f"{path}:{number}: unread load: {line}")
            for port in ports:
                loads[port] = float(value.group(1))
        elif command == "set_case_analysis":
            value = re.match(r"\S+\s+(\S+)\s", line)
            if not value or not ports:
                raise ViewError(f"{path}:{number}: unread case analysis: {line}")
            for port in ports:
                cases[port] = value.group(1)
        elif command == "set_max_delay":
            value = re.search(r"\s([-\d.]+)\s*$", line)
            if not value:
                raise ViewError(f"{path}:{number}: unread bound: {line}")
            for port in ports:
                bounds[port] = float(value.group(1))
        elif command not in IGNORED_COMMANDS:
            raise ViewError(f"{path}:{number}: unread command: {line}")
    if not clocks:
        raise ViewError(f"{path}: no clocks")
    return clocks, delays, loads, cases, bounds


# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def number_text(value):
    return f"{value:.0f}" if abs(value - round(value)) < 0.05 else f"{value:.1f}"


def span_text(values, digits):
    low, high = min(values), max(values)
    if round(high - low, digits) == 0:
        return f"{low:.{digits}f}"
    return f"{low:.{digits}f} to {high:.{digits}f}"


def port_facts(name, order, abstract, liberty_pins, templates, constraints):
    clocks, delays, loads, cases, bounds = constraints
    where = f"port {name}"
    if name not in abstract:
        raise ViewError(f"{where}: in the pin order but not in the LEF")
    if name not in liberty_pins:
        raise ViewError(f"{where}: not in the Liberty view")
    placed = order[name]
    if placed["layer"] not in abstract[name]["layers"]:
        raise ViewError(f"{where}: layer {placed['layer']} of the pin order is not in the LEF")
    direction = liberty_pins[name]["attributes"].get("direction")
    if direction != abstract[name]["direction"]:
        raise ViewError(f"{where}: direction {direction} in Liberty, {abstract[name]['direction']} in the LEF")

    facts = {"direction": direction, "side": placed["side"], "layer": placed["layer"],
             "position": placed["position"], "capacitance": None, "slew": None}
    if name in clocks:
        clock, period = clocks[name]
        facts["clock"] = clock
        facts["budget"] = f"period {number_text(period)}"
    elif name in delays:
        entry = delays[name]
        if not entry["min"] or not entry["max"]:
            raise ViewError(f"{where}: the constraints give no -min or no -max delay")
        facts["clock"] = ", ".join(sorted(entry["clocks"]))
        if name in bounds:
            facts["budget"] = f"max delay {number_text(bounds[name])}"
        else:
            facts["budget"] = f"{number_text(max(entry['max']))} / {number_text(min(entry['min']))}"
    else:
        raise ViewError(f"{where}: no clock and no delay in the constraints")
    if name in cases:
        facts["budget"] += f", case {cases[name]}"

    pin = liberty_pins[name]
    if direction == "input":
        if "capacitance" not in pin["attributes"]:
            raise ViewError(f"{where}: input without capacitance")
        facts["capacitance"] = float(pin["attributes"]["capacitance"])
    elif direction == "output":
        if name not in loads:
            raise ViewError(f"{where}: output without set_load")
        facts["slew"] = output_slew(pin, templates, loads[name], where)
    else:
        raise ViewError(f"{where}: direction {direction}")
    return facts


def build_rows(order, abstract, liberty_pins, templates, constraints):
    facts = {name: port_facts(name, order, abstract, liberty_pins, templates, constraints) for name in order}

    signal_pins = {name for name, pin in abstract.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(signal_pins - set(order))
    if missing:
        raise ViewError(f"LEF pins missing from the pin order: {', '.join(missing)}")

    # A bus becomes one row for each run of bits that share side, direction,
    # clock and budget.
    buses = OrderedDict()
    for name in order:
        base, bit = split_bit(name)
        buses.setdefault(base, []).append((bit, name))
    rows = []
    for base, bits in buses.items():
        bits.sort(key=lambda item: -1 if item[0] is None else item[0])
        runs = []
        for bit, name in bits:
            key = tuple(facts[name][field] for field in ("direction", "side", "clock", "budget"))
            if runs and runs[-1]["key"] == key and bit is not None and runs[-1]["last"] == bit - 1:
                runs[-1]["names"].append(name)
                runs[-1]["last"] = bit
            else:
                runs.append({"key": key, "first": bit, "last": bit, "names": [name]})
        for run in runs:
            members = [facts[name] for name in run["names"]]
            if run["first"] is None:
                label = base
            elif run["first"] == run["last"]:
                label = f"{base}[{run['first']}]"
            else:
                label = f"{base}[{run['last']}:{run['first']}]"
            direction, side, clock, budget = run["key"]
            capacitances = [member["capacitance"] for member in members if member["capacitance"] is not None]
            slews = [member["slew"] for member in members if member["slew"] is not None]
            rows.append({
                "side": side,
                "start": min(member["position"] for member in members),
                "cells": [
                    f"``{label}``",
                    "in" if direction == "input" else "out",
                    side,
                    ", ".join(sorted({member["layer"] for member in members})),
                    span_text([member["position"] for member in members], 3),
                    clock,
                    budget,
                    span_text(capacitances, 2) if capacitances else "",
                    span_text(slews, 1) if slews else "",
                ],
            })
    side_order = {"west": 0, "north": 1, "east": 2, "south": 3}
    rows.sort(key=lambda row: (side_order[row["side"]], row["start"]))
    return [row["cells"] for row in rows]


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

HEADINGS = ["Port", "Dir", "Side", "Layer", "Position (um)", "Clock",
            "Delay max / min (ps)", "Cap (fF)", "Slew (ps)"]


def simple_table(rows):
    widths = [max(len(HEADINGS[column]), *(len(row[column]) for row in rows)) for column in range(len(HEADINGS))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(HEADINGS), rule, *(line(row) for row in rows), rule])


def main():
    parser = argparse.ArgumentParser(description="Write the port table of mvr from its hand-off views.")
    parser.add_argument("--views", required=True, help="folder with mvr_pins.txt, mvr.lef, mvr_ss.lib and mvr.sdc")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--cell", default="mvr")
    arguments = parser.parse_args()

    views = arguments.views
    try:
        order = read_pin_order(os.path.join(views, f"{arguments.cell}_pins.txt"))
        abstract = read_abstract(os.path.join(views, f"{arguments.cell}.lef"))
        liberty_pins, templates = read_liberty(os.path.join(views, f"{arguments.cell}_ss.lib"), arguments.cell)
        constraints = read_constraints(os.path.join(views, f"{arguments.cell}.sdc"))
        rows = build_rows(order, abstract, liberty_pins, templates, constraints)
    except (OSError, ViewError, IndexError, ValueError) as error:
        print(f"port_table: FAIL ({error})", file=sys.stderr)
        return 1

    command = " ".join(["python3", "doc/port_table.py", *sys.argv[1:]])
    with open(arguments.out, "w") as table:
        table.write(f".. Generated by make port-table ({command}). Do not edit.\n\n")
        table.write(simple_table(rows) + "\n")
    print(f"port_table: {len(order)} ports in {len(rows)} rows written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
