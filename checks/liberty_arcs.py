#!/usr/bin/env python3
# ============================================================================
# liberty_arcs.py  Arcs of two hand-off timing models that differ
# ============================================================================
"""Reads two Liberty models of the block written by make handoff (time unit
1 ps) and lists every arc whose table values differ by more than a
threshold. An arc is a pin's timing group with its related pin, timing type
and sense, and each of its tables (cell_rise, rise_constraint and so on) is
compared value by value. A pin or an arc in one model only is listed too.
The report ends with the count; it fails if a model cannot be read, names
no pin, or has another time unit.

Usage: liberty_arcs.py OLD.lib NEW.lib [--threshold-ps 1.0]
"""

import argparse
import re
import sys


def read_model(path):
    """Arcs by (pin, related pin, timing type, sense, table) and their values."""
    text = open(path).read()
    unit = re.search(r'time_unit\s*:\s*"([^"]+)"', text)
    if not unit or unit.group(1) != '1ps':
        sys.exit(f'liberty-arcs: FAIL, {path} has no time unit of 1ps')
    arcs = {}
    pins = set()
    pin = None
    timing = None
    table = None
    depth = 0
    pin_depth = timing_depth = table_depth = None
    for line in text.split('\n'):
        stripped = line.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
        if match:
            pin = match.group(1)
            pin_depth = depth
            pins.add(pin)
        elif pin is not None and re.match(r'timing\s*\(\s*\)\s*\{', stripped):
            timing = {'related_pin': '', 'timing_type': 'combinational', 'timing_sense': '', 'tables': {}}
            timing_depth = depth
        elif timing is not None and re.match(r'(\w+)\s*\(\s*[\w]*\s*\)\s*\{', stripped):
            table = re.match(r'(\w+)', stripped).group(1)
            table_depth = depth
        elif timing is not None:
            match = re.match(r'(related_pin|timing_type|timing_sense)\s*:\s*"?([^";]+)"?\s*;', stripped)
            if match:
                timing[match.group(1)] = match.group(2)
            match = re.match(r'values\s*\((.*)\)\s*;', stripped)
            if match and table is not None:
                numbers = [float(value) for value in re.findall(r'-?[0-9.]+(?:e-?[0-9]+)?', match.group(1))]
                timing['tables'][table] = numbers
        depth += stripped.count('{') - stripped.count('}')
        if table is not None and depth <= table_depth:
            table = None
        if timing is not None and depth <= timing_depth:
            for name, values in timing['tables'].items():
                key = (pin, timing['related_pin'], timing['timing_type'], timing['timing_sense'], name)
                arcs[key] = values
            timing = None
        if pin is not None and depth <= pin_depth:
            pin = None
    if not pins:
        sys.exit(f'liberty-arcs: FAIL, {path} names no pin')
    return pins, arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('old')
    parser.add_argument('new')
    parser.add_argument('--threshold-ps', type=float, default=1.0)
    args = parser.parse_args()

    old_pins, old_arcs = read_model(args.old)
    new_pins, new_arcs = read_model(args.new)
    lines = []
    for pin in sorted(old_pins ^ new_pins):
        lines.append(f'pin {pin} only in {"the old" if pin in old_pins else "the new"} model')
    moved = 0
    for key in sorted(set(old_arcs) | set(new_arcs)):
        if key not in old_arcs or key not in new_arcs:
            lines.append(f'arc {" ".join(key)} only in {"the old" if key in old_arcs else "the new"} model')
            moved += 1
            continue
        old, new = old_arcs[key], new_arcs[key]
        if len(old) != len(new):
            lines.append(f'arc {" ".join(key)}: tables of {len(old)} and {len(new)} values')
            moved += 1
            continue
        differences = [b - a for a, b in zip(old, new)]
        worst = max(differences, key=abs) if differences else 0.0
        if abs(worst) > args.threshold_ps:
            pin, related, kind, sense, table = key
            lines.append(f'{pin:20s} {related:10s} {kind:16s} {sense:16s} {table:18s} '
                         f'{worst:+8.2f} ps (of {max(abs(a) for a in old):.1f})')
            moved += 1
    print(f'# {args.old} against {args.new}: {len(old_arcs)} and {len(new_arcs)} tables, '
          f'threshold {args.threshold_ps} ps')
    print('\n'.join(lines))
    print(f'liberty-arcs: {moved} tables differ by more than {args.threshold_ps} ps')


if __name__ == '__main__':
    main()
