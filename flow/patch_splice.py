#!/usr/bin/env python3
# ============================================================================
# patch_splice.py  Patch nets' new wiring into the held layout
# ============================================================================
"""Takes the patched DEF, whose other nets keep their 1.0 wiring, and
replaces the entries of the routed nets with those of the scratch route.

Usage: patch_splice.py --base PATCHED.def --routed SCRATCH.def --nets LIST ...
                       [--drc DRC.rpt] --out OUT.def --report REPORT.txt
       patch_splice.py --base PATCHED.def --routed SCRATCH.def --all-except PATTERN ...
                       --out OUT.def --report REPORT.txt

The second form takes every net of the base but those whose names match a
pattern or are listed in the file of --except-nets, which the scratch
layout held.
"""

import argparse
import re


def net_entries(path):
    """Each entry of the NETS section by net name, and the file's lines."""
    lines = open(path).read().split('\n')
    entries = {}
    start = lines.index(next(line for line in lines if line.startswith('NETS ')))
    end = lines.index('END NETS', start)
    index = start + 1
    while index < end:
        first = index
        name = lines[index].split()[1]
        while not lines[index].rstrip().endswith(';'):
            index += 1
        entries[name] = (first, index)
        index += 1
    return lines, entries, start, end


def drc_nets(path):
    """Violations of the route by type, and the nets that each names."""
    found = []
    kind = None
    for line in open(path):
        if line.startswith('violation type:'):
            kind = line.split(':', 1)[1].strip()
        elif 'srcs:' in line:
            found.append((kind, re.findall(r'net:(\S+)', line)))
    return found


def supply_last(lines):
    """The PINS section with the supply pins moved behind the signal pins,
    in the order that the 1.0 database holds them, so that a database read
    from the DEF writes its abstract with the pins in the 1.0 order."""
    start = lines.index(next(line for line in lines if line.startswith('PINS ')))
    end = lines.index('END PINS', start)
    entries = []
    for index in range(start + 1, end):
        if lines[index].lstrip().startswith('- '):
            entries.append([])
        entries[-1].append(lines[index])
    signal = [entry for entry in entries if '+ SPECIAL' not in entry[0]]
    supply = [entry for entry in entries if '+ SPECIAL' in entry[0]]
    return lines[:start + 1] + [line for entry in signal + supply for line in entry] + lines[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True)
    parser.add_argument('--routed', required=True)
    parser.add_argument('--nets', action='append', default=[])
    parser.add_argument('--all-except', action='append', default=[])
    parser.add_argument('--except-nets')
    parser.add_argument('--drc')
    parser.add_argument('--supply-last', action='store_true')
    parser.add_argument('--out', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    names = set()
    for path in args.nets:
        names |= set(open(path).read().split())

    base, base_entries, base_start, base_end = net_entries(args.base)
    routed, routed_entries, _, _ = net_entries(args.routed)
    if args.all_except:
        excepted = set(open(args.except_nets).read().split()) if args.except_nets else set()
        names |= {name for name in base_entries if name not in excepted and
                  not any(re.fullmatch(pattern, name) for pattern in args.all_except)}
    if not names:
        raise SystemExit('patch_splice: no nets to splice')

    missing = sorted(name for name in names if name not in routed_entries or name not in base_entries)
    if missing:
        raise SystemExit(f'patch_splice: {len(missing)} nets are missing from a layout, such as {missing[0]}')

    unrouted = []
    output = base[:base_start + 1]
    for name, (first, last) in sorted(base_entries.items(), key=lambda item: item[1][0]):
        if name in names:
            lines = routed[routed_entries[name][0]:routed_entries[name][1] + 1]
            if not any('ROUTED' in line for line in lines) and sum(line.count('(') for line in lines) > 2:
                unrouted.append(name)
            output += lines
        else:
            output += base[first:last + 1]
    output += base[base_end:]
    if args.supply_last:
        output = supply_last(output)
    with open(args.out, 'w') as file:
        file.write('\n'.join(output))

    # Violations of the scratch route that touch a routed net. Those between
    # held nets alone come from their shapes standing apart as special
    # wiring, and are not in the spliced layout.
    violations = drc_nets(args.drc) if args.drc else []
    touching = [(kind, nets) for kind, nets in violations if any(net in names for net in nets)]
    with open(args.report, 'w') as file:
        file.write(f'{"routed_nets":28s} {len(names)}\n')
        file.write(f'{"unrouted_nets":28s} {len(unrouted)}\n')
        file.write(f'{"scratch_violations":28s} {len(violations)}\n')
        file.write(f'{"violations_on_routed_nets":28s} {len(touching)}\n')
        for kind, nets in touching:
            file.write(f'violation {kind}: {" ".join(nets)}\n')
        for name in unrouted:
            file.write(f'unrouted {name}\n')
    print(f'patch_splice: {len(names)} nets spliced, {len(unrouted)} without wiring, '
          f'{len(touching)} of {len(violations)} scratch violations on them')


if __name__ == '__main__':
    main()
