#!/usr/bin/env python3
# ============================================================================
# extraction_gap.py  One hold path on two extractions, side by side
# ============================================================================

# Reads the two reports that checks/extraction_gap.tcl writes for the same
# port, one on the flow's parasitics and one on sign-off's, and prints the
# slacks, the gap, and each pin of the data path and the capture clock with
# its arrival on both and the difference. A missing file, a line that does
# not parse or two different endpoints fail.

import sys


def read(path):
    found = {"data": []}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"extraction_gap: FAIL ({error})")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            if fields[0] == "slack" and len(fields) == 2:
                found["slack"] = float(fields[1])
            elif fields[0] == "endpoint" and len(fields) == 2:
                found["endpoint"] = fields[1]
            elif fields[0] == "data" and len(fields) == 3:
                found["data"].append((fields[1], float(fields[2])))
            elif fields[0] == "capture" and len(fields) == 3:
                found["capture"] = (fields[1], float(fields[2]))
            else:
                raise ValueError
        except ValueError:
            sys.exit(f"extraction_gap: FAIL ({path} line {number} does not parse)")
    for key in ("slack", "endpoint", "capture"):
        if key not in found:
            sys.exit(f"extraction_gap: FAIL ({path} has no {key})")
    return found


if len(sys.argv) != 3:
    sys.exit("usage: extraction_gap.py FLOW_REPORT SIGNOFF_REPORT")
flow, signoff = read(sys.argv[1]), read(sys.argv[2])
if flow["endpoint"] != signoff["endpoint"]:
    sys.exit(f"extraction_gap: FAIL (endpoints differ: {flow['endpoint']} and {signoff['endpoint']})")

print(f"endpoint {signoff['endpoint']}")
print(f"hold slack: flow {flow['slack']:.2f} ps, sign-off {signoff['slack']:.2f} ps, "
      f"gap {flow['slack'] - signoff['slack']:.2f} ps")
print(f"{'pin':<70} {'flow_ps':>9} {'signoff_ps':>10} {'diff_ps':>8}")
flow_at = dict(flow["data"])
previous = None
for pin, arrival in signoff["data"]:
    other = flow_at.get(pin)
    diff = "-" if other is None else f"{arrival - other:+.2f}"
    print(f"{pin:<70} {'-' if other is None else f'{other:.2f}':>9} {arrival:>10.2f} {diff:>8}")
pin, arrival = signoff["capture"]
other = flow["capture"][1]
print(f"{'capture clock at ' + pin:<70} {other:>9.2f} {arrival:>10.2f} {arrival - other:>+8.2f}")
data_gain = signoff["data"][-1][1] - flow_at.get(signoff["data"][-1][0], float("nan"))
print(f"extraction_gap: data arrival {data_gain:+.2f} ps, capture clock {arrival - other:+.2f} ps on sign-off's parasitics")
