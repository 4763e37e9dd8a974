#!/usr/bin/env python3
# ============================================================================
# metal_splice.py  Routed 1.2 wiring into the trimmed layout
# ============================================================================
"""Takes the trimmed DEF and the scratch route. Each new net takes its
routed wiring, and each 1.1 net that gained a spare input keeps its wiring
and gains the wiring of its branch, whose last via lands on the tap point
of that wiring.

Usage: metal_splice.py --base TRIMMED.def --routed SCRATCH.def --nets NETS.txt
                       --branches BRANCHES.txt --out SPLICED.def --report REPORT.txt
       metal_splice.py --supply-last CHECKED.def --out FINISH.def

The second form moves the supply pins behind the signal pins, as the 1.1
route did, so that the database read from the DEF writes its abstract
with the pins in the order of 1.1.
"""

import argparse
import sys
from collections import defaultdict

import metal_def
from patch_splice import supply_last


def lands(element, layer, box):
    """Whether a path of a branch draws on the tap pin's layer inside it."""
    drawn = element['layer'] == layer and (len(element['points']) == 2 or element['rect'])
    if element['via'] and layer in metal_def.via_layers(element['via']):
        drawn = True
    return drawn and any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for x, y in element['points'])


def on_wire(element, wires):
    """Whether a path is a wire that lies along one of the given wires."""
    if element['via'] or element['rect'] or len(element['points']) != 2:
        return False
    (x0, y0), (x1, y1) = element['points']
    for wire in wires:
        if wire['layer'] != element['layer'] or wire['via'] or wire['rect'] or len(wire['points']) != 2:
            continue
        (a0, b0), (a1, b1) = wire['points']
        if x0 == x1 == a0 == a1 and min(b0, b1) <= min(y0, y1) and max(y0, y1) <= max(b0, b1):
            return True
        if y0 == y1 == b0 == b1 and min(a0, a1) <= min(x0, x1) and max(x0, x1) <= max(a0, a1):
            return True
    return False


def on_tap(element, layer, box):
    """Whether a path is a patch on the tap pin's layer inside the pin."""
    if element['layer'] != layer or not element['rect']:
        return False
    x, y = element['points'][0]
    rect = element['rect']
    return box[0] <= x + rect[0] and x + rect[2] <= box[2] and box[1] <= y + rect[1] and y + rect[3] <= box[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base')
    parser.add_argument('--routed')
    parser.add_argument('--nets')
    parser.add_argument('--branches')
    parser.add_argument('--supply-last')
    parser.add_argument('--out', required=True)
    parser.add_argument('--report')
    args = parser.parse_args()

    if args.supply_last:
        lines = open(args.supply_last).read().split('\n')
        with open(args.out, 'w') as file:
            file.write('\n'.join(supply_last(lines)))
        return
    if not all((args.base, args.routed, args.nets, args.branches, args.report)):
        sys.exit('metal_splice: --base, --routed, --nets, --branches and --report are needed')

    roles = defaultdict(set)
    for line in open(args.nets):
        role, name = line.split()
        roles[name].add(role)
    new_nets = sorted(name for name, found in roles.items() if 'new' in found)
    branches = defaultdict(list)
    taps = {}
    for line in open(args.branches):
        fields = line.split()
        branches[fields[1]].append(fields[0])
        taps[fields[0]] = (fields[4], tuple(int(value) for value in fields[8:12]))

    base, base_entries, start, end = metal_def.read_nets(args.base)
    routed, routed_entries, _, _ = metal_def.read_nets(args.routed)

    def routed_elements(name):
        if name not in routed_entries:
            sys.exit(f'metal_splice: {name} is not in the scratch route')
        first, last = routed_entries[name]
        elements = metal_def.split_entry(routed[first:last + 1])[1]
        if not elements:
            sys.exit(f'metal_splice: {name} has no wiring in the scratch route')
        return elements

    replaced = {}
    report = []
    for name in new_nets:
        first, last = base_entries[name]
        head, elements = metal_def.split_entry(base[first:last + 1])
        if elements:
            sys.exit(f'metal_splice: new net {name} already has wiring')
        wiring = routed_elements(name)
        replaced[name] = metal_def.format_entry(head, wiring)
        report.append(f'new     {name:24s} {len(wiring):4d} paths')
    for name in sorted(branches):
        first, last = base_entries[name]
        head, elements = metal_def.split_entry(base[first:last + 1])
        added = []
        for branch in branches[name]:
            wiring = routed_elements(branch)
            layer, box = taps[branch]
            if not any(lands(element, layer, box) for element in wiring):
                sys.exit(f'metal_splice: {branch} does not reach its tap pin')
            # A branch's wire or patch along the tapped wire lies on it once
            # spliced, where wires of one net may not overlap.
            wiring = [element for element in wiring if not on_wire(element, elements) and not on_tap(element, layer, box)]
            added += wiring
            report.append(f'branch  {name:24s} {len(wiring):4d} paths  {branch} on {layer} at {box}')
        replaced[name] = metal_def.format_entry(head, elements + added)

    with open(args.out, 'w') as file:
        file.write('\n'.join(metal_def.replace_entries(base, base_entries, start, end, replaced)))
    with open(args.report, 'w') as file:
        file.write('\n'.join(report) + '\n')
    for line in report:
        print(f'metal_splice: {line}')


if __name__ == '__main__':
    main()
