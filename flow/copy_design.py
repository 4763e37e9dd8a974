#!/usr/bin/env python3
# ============================================================================
# copy_design.py  Design description of a rebuilt release's copy
# ============================================================================

import argparse
import glob
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True)
parser.add_argument("--period-ps", type=int, required=True)
parser.add_argument("--design", required=True)
arguments = parser.parse_args()

with open(arguments.design) as stream:
    design = json.load(stream)

# Every file of the patched RTL, the top last as in the 1.0 list
top = os.path.join(arguments.source, "rtl", design["top"] + ".v")
files = sorted(glob.glob(os.path.join(arguments.source, "rtl", "*.v")))
if top not in files:
    raise SystemExit(f"copy_design: no top {top} in the copy")
design["files"] = [path for path in files if path != top] + [top]

# The release's period for clk, so that bench, gate simulation and power run at it
clock = design["clocks"][0]
if clock["port"] != "clk":
    raise SystemExit(f"copy_design: the first clock is {clock['port']}, not clk")
clock["period_ns"] = clock["target_ns"] = arguments.period_ps / 1000.0

with open(arguments.design + ".next", "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
os.replace(arguments.design + ".next", arguments.design)
