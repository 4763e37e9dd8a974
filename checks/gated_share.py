#!/usr/bin/env python3
# ============================================================================
# gated_share.py  Registers whose clock passes a clock gate
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="Counts the registers of a netlist whose clock net is driven, "
                "through clock buffers, by a clock gate's output.")
parser.add_argument("netlist")
arguments = parser.parse_args()

try:
    text = open(arguments.netlist).read()
except OSError as error:
    sys.exit(f"gated_share: {error}")

instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w\S*)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")

# Driver of each clock net: a buffer's input or a gate's clock input
driver = {}
registers = []
for cell, name, body in instance_pattern.findall(text):
    if cell in ("module", "input", "output", "inout", "wire", "assign"):
        continue
    pins = dict(pin_pattern.findall(body))
    if cell.startswith("BUF") and "Y" in pins:
        driver[pins["Y"]] = ("buffer", pins.get("A"))
    elif cell.startswith("ICG") and "GCLK" in pins:
        driver[pins["GCLK"]] = ("gate", pins.get("CLK"))
    elif cell.startswith(("SDF", "DFF", "ASYNC")) and "CLK" in pins:
        registers.append(pins["CLK"])

if not registers:
    sys.exit(f"gated_share: no registers in {arguments.netlist}")

gated = 0
for net in registers:
    for _ in range(100):
        if net not in driver:
            break
        kind, net = driver[net]
        if kind == "gate":
            gated += 1
            break

print(f"gated_share: {gated} of {len(registers)} registers behind a clock gate "
      f"({100.0 * gated / len(registers):.1f}%) in {arguments.netlist}")
