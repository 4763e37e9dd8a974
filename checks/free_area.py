#!/usr/bin/env python3
# ============================================================================
# free_area.py  Free area near the units that the release 1.1 patch changes
# ============================================================================
"""Reads the 1.0 and 1.1 final DEFs and the kit's cell LEFs, and gives for
each region the area of cells (taps left out) and of fillers, which is the
free area, in both layouts. A region is the bounding box of a unit's
registers widened by a margin: the decision unit's D(k) and T(k) registers
(5 um), and the APB unit with the status word (10 um). It also gives the
area of the cells that the ECO added. The report fails if a layout has no
COMPONENTS section, a region no register, or a cell no LEF size.

Usage: free_area.py --base 1.0.def --eco 1.1.def --lef LEF ...
"""

import argparse
import re
import sys

REGIONS = [
    ('decision unit, D(k) and T(k) registers', r'u_decide\.g_candidate', 5.0),
    ('APB unit and status word', r'u_(apb|cdc)\.', 10.0),
]


def sizes(paths):
    found = {}
    for path in paths:
        macro = None
        for line in open(path):
            match = re.match(r'MACRO (\S+)', line)
            if match:
                macro = match.group(1)
            match = re.match(r'\s*SIZE ([\d.]+) BY ([\d.]+)', line)
            if match and macro:
                found[macro] = float(match.group(1)) * float(match.group(2))
    return found


def components(path):
    cells = {}
    inside = False
    for line in open(path):
        if line.startswith('COMPONENTS'):
            inside = True
            continue
        if line.startswith('END COMPONENTS'):
            break
        if inside:
            match = re.match(r'\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)', line)
            if match:
                cells[match.group(1)] = (match.group(2), int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    if not cells:
        sys.exit(f'free-area: FAIL, {path} has no COMPONENTS')
    return cells


def measure(cells, area, box):
    x0, y0, x1, y1 = box
    used = free = 0.0
    for master, x, y in cells.values():
        if not (x0 <= x <= x1 and y0 <= y <= y1) or master.startswith('TAPCELL'):
            continue
        if master.startswith('fakeram'):
            continue
        if master not in area:
            sys.exit(f'free-area: FAIL, no LEF size for {master}')
        if master.startswith('FILLER'):
            free += area[master]
        else:
            used += area[master]
    return used, free


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True)
    parser.add_argument('--eco', required=True)
    parser.add_argument('--lef', action='append', required=True)
    args = parser.parse_args()
    area = sizes(args.lef)
    base = components(args.base)
    eco = components(args.eco)
    print(f'{"region":42s} {"box (um)":28s} {"1.0 cells":>10s} {"1.0 free":>9s} {"1.0 use":>8s} '
          f'{"1.1 cells":>10s} {"1.1 free":>9s} {"1.1 use":>8s}')
    for label, pattern, margin in REGIONS:
        points = [(x, y) for name, (_, x, y) in base.items() if re.match(pattern, name)]
        if not points:
            sys.exit(f'free-area: FAIL, no register matches {pattern}')
        box = (min(p[0] for p in points) - margin, min(p[1] for p in points) - margin,
               max(p[0] for p in points) + margin, max(p[1] for p in points) + margin)
        used, free = measure(base, area, box)
        used2, free2 = measure(eco, area, box)
        print(f'{label:42s} {"%.1f,%.1f to %.1f,%.1f" % box:28s} {used:10.1f} {free:9.1f} '
              f'{100 * used / (used + free):7.1f}% {used2:10.1f} {free2:9.1f} {100 * used2 / (used2 + free2):7.1f}%')
    added = [name for name in eco if name not in base and not eco[name][0].startswith('FILLER')]
    total = sum(area[eco[name][0]] for name in added)
    spares = sum(area[eco[name][0]] for name in added if name.startswith('spare_'))
    print(f'free-area: {len(added)} cells added, {total:.1f} um2, of which spare cells {spares:.1f} um2')


if __name__ == '__main__':
    main()
