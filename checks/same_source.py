#!/usr/bin/env python3
# ============================================================================
# same_source.py  A release's patched copy against the copy it must equal
# ============================================================================

# Release 2.1 has no RTL patch of its own, so every file of its copy must
# equal the 1.3 copy's byte for byte. Release 3.1 may differ only in the
# files that its own patches name. design.json may differ only in the
# folder its paths lead into and in the period of clk; the check reads both
# descriptions, maps the reference's folder and period to the copy's, and
# then wants them equal. Anything else, or a missing folder, file or key,
# fails.

import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--reference", required=True, help="source folder of the copy to equal")
parser.add_argument("--copy", required=True, help="source folder of the copy under check")
parser.add_argument("--period-ps", type=int, nargs=2, required=True,
                    metavar=("REFERENCE", "COPY"), help="period of clk in each copy")
parser.add_argument("--patches", nargs="*", default=[],
                    help="the copy's own patches, whose files may differ")
arguments = parser.parse_args()


def patched_files(paths):
    named = set()
    for path in paths:
        with open(path) as stream:
            files = {line[len("+++ b/"):].split("\t")[0].strip()
                     for line in stream if line.startswith("+++ b/")}
        if not files:
            raise SystemExit(f"same_source: FAIL (no file named in {path})")
        named |= files
    return named


def files_under(root):
    if not os.path.isdir(root):
        raise SystemExit(f"same_source: FAIL (no folder {root})")
    found = set()
    for folder, folders, names in os.walk(root):
        folders[:] = [name for name in folders if name != "__pycache__"]
        for name in names:
            found.add(os.path.relpath(os.path.join(folder, name), root))
    return found


reference_files = files_under(arguments.reference)
copy_files = files_under(arguments.copy)
patched = patched_files(arguments.patches)
faults = []

for name in sorted(reference_files - copy_files):
    faults.append(f"{name} missing from the copy")
for name in sorted(copy_files - reference_files):
    faults.append(f"{name} not in the reference")

compared = 0
for name in sorted(reference_files & copy_files):
    if name == "design.json" or name in patched:
        continue
    with open(os.path.join(arguments.reference, name), "rb") as stream:
        reference = stream.read()
    with open(os.path.join(arguments.copy, name), "rb") as stream:
        copy = stream.read()
    compared += 1
    if reference != copy:
        faults.append(f"{name} differs")


def mapped(value, old, new):
    """The reference's description with its folder replaced by the copy's."""
    if isinstance(value, dict):
        return {key: mapped(item, old, new) for key, item in value.items()}
    if isinstance(value, list):
        return [mapped(item, old, new) for item in value]
    if isinstance(value, str) and (value == old or value.startswith(old + "/")):
        return new + value[len(old):]
    return value


def clock_of(design, name):
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk"]
    if len(clocks) != 1:
        raise SystemExit(f"same_source: FAIL ({name} describes {len(clocks)} clocks on clk)")
    return clocks[0]


if "design.json" in reference_files & copy_files:
    with open(os.path.join(arguments.reference, "design.json")) as stream:
        reference = json.load(stream)
    with open(os.path.join(arguments.copy, "design.json")) as stream:
        copy = json.load(stream)
    reference_period, copy_period = (period / 1000.0 for period in arguments.period_ps)
    for design, period, name in ((reference, reference_period, "reference"), (copy, copy_period, "copy")):
        clock = clock_of(design, name)
        if clock.get("period_ns") != period or clock.get("target_ns") != period:
            faults.append(f"design.json of the {name} gives clk {clock.get('period_ns')} ns, not {period} ns")
    expected = mapped(reference, os.path.normpath(arguments.reference), os.path.normpath(arguments.copy))
    clock = clock_of(expected, "reference")
    clock["period_ns"] = clock["target_ns"] = copy_period
    if expected != copy:
        keys = sorted(key for key in set(expected) | set(copy) if expected.get(key) != copy.get(key))
        faults.append(f"design.json differs beyond folder and period in {', '.join(keys)}")
    compared += 1

for fault in faults:
    print(f"same_source: {fault}")
verdict = "FAIL" if faults else "PASS"
print(f"same_source: {verdict} ({compared} files compared, {len(patched)} patched, {len(faults)} faults, "
      f"{arguments.copy} against {arguments.reference})")
sys.exit(1 if faults else 0)
