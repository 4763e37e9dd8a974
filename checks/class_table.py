#!/usr/bin/env python3
# ============================================================================
# class_table.py  Worst slack by path class at the tree stage and at sign-off
# ============================================================================

# Reads the summaries that checks/path_classes.tcl writes (one line a class:
# mode, corner, check, class, in_top, endpoints, worst_ps, ...) for the
# reference release at the tree stage and at sign-off, and for the new
# release at the tree stage and, once it is signed off, at sign-off. For
# each class of one mode, corner and check it prints the reference's two
# figures, their offset, the new release's tree-stage figure and that figure
# with the reference's offset applied, which is how the tree stage is judged
# (review finding S4). A missing file or a line that does not parse fails.

import argparse
import math
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--mode", required=True)
parser.add_argument("--corner", required=True)
parser.add_argument("--check", required=True, choices=("setup", "hold"))
parser.add_argument("--reference-tree", required=True, help="paths folder of the reference at the tree stage")
parser.add_argument("--reference-signoff", required=True, help="paths folder of the reference on sign-off parasitics")
parser.add_argument("--tree", required=True, help="paths folder of the new release at the tree stage")
parser.add_argument("--signoff", help="paths folder of the new release on sign-off parasitics")
parser.add_argument("--names", nargs=2, default=("2.1", "3.0"), metavar=("REFERENCE", "NEW"))
arguments = parser.parse_args()


def read(folder):
    path = os.path.join(folder, f"{arguments.mode}_{arguments.corner}.summary")
    if not os.path.isfile(path):
        sys.exit(f"class_table: FAIL (no summary {path})")
    found = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 9:
                sys.exit(f"class_table: FAIL ({path} line {number} does not parse)")
            mode, corner, check, name, _, _, worst = fields[:7]
            if (mode, corner) != (arguments.mode, arguments.corner):
                sys.exit(f"class_table: FAIL ({path} line {number} is of {mode} {corner})")
            if check != arguments.check:
                continue
            try:
                found[name] = float(worst)
            except ValueError:
                sys.exit(f"class_table: FAIL ({path} line {number}: no slack in '{worst}')")
    if not found:
        sys.exit(f"class_table: FAIL (no {arguments.check} class in {path})")
    return found


reference_tree = read(arguments.reference_tree)
reference_signoff = read(arguments.reference_signoff)
tree = read(arguments.tree)
signoff = read(arguments.signoff) if arguments.signoff else {}

old, new = arguments.names
columns = [f"{old} tree", f"{old} sign-off", "offset", f"{new} tree", f"{new} judged"]
if arguments.signoff:
    columns.append(f"{new} sign-off")


def cell(value):
    return "-" if value is None or math.isnan(value) else f"{value:+.2f}"


rows = []
for name in sorted(set(reference_tree) | set(reference_signoff) | set(tree) | set(signoff)):
    a = reference_tree.get(name)
    b = reference_signoff.get(name)
    offset = b - a if a is not None and b is not None else None
    c = tree.get(name)
    judged = c + offset if c is not None and offset is not None else c
    row = [a, b, offset, c, judged]
    if arguments.signoff:
        row.append(signoff.get(name))
    rows.append((judged if judged is not None else float("inf"), name, row))

print(f"{arguments.mode} {arguments.corner} {arguments.check}, worst slack by class (ps); "
      f"judged = {new} tree + ({old} sign-off - {old} tree)")
width = max(len(name) for _, name, _ in rows)
print(f"{'class':<{width}}  " + "  ".join(f"{column:>12}" for column in columns))
for _, name, row in sorted(rows):
    print(f"{name:<{width}}  " + "  ".join(f"{cell(value):>12}" for value in row))
failing = [name for judged, name, _ in rows if judged < 0]
print(f"class_table: {len(rows)} classes, {len(failing)} judged below zero"
      + (f": {', '.join(failing)}" if failing else ""))
