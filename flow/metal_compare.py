#!/usr/bin/env python3
# ============================================================================
# metal_compare.py  Wiring of the 1.2 layout against 1.1
# ============================================================================
"""Compares a release 1.2 layout with the 1.1 final DEF and fails unless
the change kept to its nets and masks. Outside the NETS section the files
are equal, and so is every net that the change does not list. A net that
only gained a spare input keeps each 1.1 path. Every path that the change
adds or removes lies on M1 to M4 or V1 to V3.

Usage: metal_compare.py --base 1.1.def --eco 1.2.def --nets NETS.txt --report REPORT.txt
"""

import argparse
import sys
from collections import Counter, defaultdict

import metal_def

CHANGE_LAYERS = {'M1', 'M2', 'M3', 'M4', 'V1', 'V2', 'V3'}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True)
    parser.add_argument('--eco', required=True)
    parser.add_argument('--nets', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    roles = defaultdict(set)
    for line in open(args.nets):
        role, name = line.split()
        roles[name].add(role)
    if not roles:
        sys.exit('metal_compare: the change lists no nets')

    base, base_entries, base_start, base_end = metal_def.read_nets(args.base)
    eco, eco_entries, eco_start, eco_end = metal_def.read_nets(args.eco)
    faults = []

    # Outside the nets
    if base[:base_start] != eco[:eco_start] or base[base_end:] != eco[eco_end:]:
        faults.append('the files differ outside the NETS section')

    # Nets that the change does not list
    for name, (first, last) in base_entries.items():
        if name in roles:
            continue
        if name not in eco_entries:
            faults.append(f'{name} is missing')
        elif base[first:last + 1] != eco[eco_entries[name][0]:eco_entries[name][1] + 1]:
            faults.append(f'{name} differs')
    for name in eco_entries:
        if name not in base_entries and 'new' not in roles[name]:
            faults.append(f'{name} is not in 1.1 and not a new net')

    # The change's nets
    rows = []
    layers_used = Counter()
    for name in sorted(roles):
        if name not in eco_entries:
            faults.append(f'{name} of the change is missing')
            continue
        old = []
        if name in base_entries:
            old = metal_def.split_entry(base[base_entries[name][0]:base_entries[name][1] + 1])[1]
        elif 'new' not in roles[name]:
            faults.append(f'{name} of the change is not in 1.1')
        new = metal_def.split_entry(eco[eco_entries[name][0]:eco_entries[name][1] + 1])[1]
        old_keys = Counter(metal_def.element_key(element) for element in old)
        new_keys = Counter(metal_def.element_key(element) for element in new)
        removed = [element for element in old if old_keys[metal_def.element_key(element)] > new_keys[metal_def.element_key(element)]]
        added = [element for element in new if new_keys[metal_def.element_key(element)] > old_keys[metal_def.element_key(element)]]
        if removed and roles[name] == {'tapped'}:
            faults.append(f'{name} lost {len(removed)} paths of its 1.1 wiring')
        for element in removed + added:
            outside = metal_def.element_layers(element) - CHANGE_LAYERS
            if outside:
                faults.append(f'{name} changes a path on {" ".join(sorted(outside))}')
            layers_used.update(metal_def.element_layers(element))
        if not new:
            faults.append(f'{name} has no wiring')
        rows.append(f'{name:24s} {" ".join(sorted(roles[name])):12s} {len(old):4d} paths in 1.1  '
                    f'{len(removed):3d} removed  {len(added):3d} added')

    with open(args.report, 'w') as file:
        file.write(f'{"nets_changed":24s} {len(rows)}\n')
        file.write(f'{"other_nets_changed":24s} {sum(1 for fault in faults if fault.endswith("differs"))}\n')
        file.write(f'{"layers_changed":24s} {" ".join(sorted(layers_used))}\n')
        file.write(f'{"faults":24s} {len(faults)}\n')
        for row in rows:
            file.write(f'net {row}\n')
        for fault in faults:
            file.write(f'fault {fault}\n')
    print(f'metal_compare: {len(rows)} nets of the change, layers {" ".join(sorted(layers_used))}, {len(faults)} faults')
    if faults:
        sys.exit(f'metal_compare: {faults[0]}')


if __name__ == '__main__':
    main()
