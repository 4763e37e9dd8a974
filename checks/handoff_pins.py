#!/usr/bin/env python3
# ============================================================================
# handoff_pins.py  Pin order file against the LEF abstract
# ============================================================================

import re
import sys

SIDE_ORDER = ["west", "north", "east", "south"]


def lef_pins(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"handoff-pins: FAIL, no SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        shapes = re.findall(r"LAYER\s+(\S+)\s*;\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body)
        if len(shapes) != 1:
            sys.exit(f"handoff-pins: FAIL, LEF pin {name} has {len(shapes)} shapes, against one")
        layer, *edges = shapes[0]
        x_min, y_min, x_max, y_max = map(float, edges)
        gaps = {"west": x_min, "east": width - x_max, "south": y_min, "north": height - y_max}
        side = min(gaps, key=gaps.get)
        along = (y_min + y_max) / 2 if side in ("west", "east") else (x_min + x_max) / 2
        pins[name] = (side, layer, along)
    return pins


def order_pins(path):
    rows = []
    header_seen = False
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if not header_seen:
            if fields != ["pin", "side", "layer", "position_um"]:
                sys.exit(f"handoff-pins: FAIL, {path} line {number} is no column header: {line.strip()}")
            header_seen = True
            continue
        if len(fields) != 4:
            sys.exit(f"handoff-pins: FAIL, {path} line {number} does not parse: {line.strip()}")
        try:
            rows.append((fields[0], fields[1], fields[2], float(fields[3])))
        except ValueError:
            sys.exit(f"handoff-pins: FAIL, {path} line {number} has no position: {line.strip()}")
    return rows


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: handoff_pins.py PINS_FILE LEF_FILE")
    order_file, lef_file = sys.argv[1:]
    pins = lef_pins(lef_file)
    rows = order_pins(order_file)
    print(f"read: {order_file} ({len(rows)} pins), {lef_file} ({len(pins)} signal pins)")

    misses = []
    names = [row[0] for row in rows]
    for name in sorted(set(names)):
        if names.count(name) > 1:
            misses.append(f"{name} is listed {names.count(name)} times")
    for name in sorted(set(pins) - set(names)):
        misses.append(f"{name} is a LEF pin missing from the pin order")
    for name in sorted(set(names) - set(pins)):
        misses.append(f"{name} is listed but is no LEF pin")

    # Each pin as the LEF places it, to the file's 1 nm resolution
    for name, side, layer, position in rows:
        if name not in pins:
            continue
        lef_side, lef_layer, lef_position = pins[name]
        if (side, layer) != (lef_side, lef_layer) or abs(position - lef_position) > 0.0005:
            misses.append(f"{name}: {side} {layer} {position:.3f} listed, {lef_side} {lef_layer} {lef_position:.3f} in the LEF")

    # Sides in turn, and positions rising along each side
    expected = sorted(rows, key=lambda row: (SIDE_ORDER.index(row[1]) if row[1] in SIDE_ORDER else 9, row[3]))
    if [row[0] for row in expected] != names:
        misses.append("the rows are not in side order with rising positions")

    for side in SIDE_ORDER:
        listed = [row for row in rows if row[1] == side]
        if listed:
            layers = sorted({row[2] for row in listed})
            print(f"  {side:<6} {len(listed):4d} pins on {' '.join(layers)}, {listed[0][3]:.3f} .. {listed[-1][3]:.3f} um")

    for miss in misses:
        print(f"  miss: {miss}")
    if misses:
        print(f"handoff-pins: FAIL, {len(misses)} misses")
        sys.exit(1)
    print("handoff-pins: PASS")


if __name__ == "__main__":
    main()
