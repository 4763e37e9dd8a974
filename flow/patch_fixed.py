# ============================================================================
# patch_fixed.py  The 1.0 clock nets' wiring marked FIXED for the rule repair
# ============================================================================
"""Copies a DEF and marks the routing of every net whose name matches a
pattern as FIXED. The router then keeps those wires and judges its other
nets against them by every rule, which it does not against special wiring.

Usage: patch_fixed.py --def IN.def --clock PATTERN ... [--nets LIST] --out OUT.def

Nets named in LIST, one a line, are marked FIXED as well.
"""

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='layout', required=True)
    parser.add_argument('--clock', action='append', required=True)
    parser.add_argument('--nets')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    named = set(open(args.nets).read().split()) if args.nets else set()
    lines = []
    inside = False
    fixed = False
    count = 0
    for line in open(args.layout):
        if line.startswith('NETS '):
            inside = True
        elif line.startswith('END NETS'):
            inside = False
        elif inside:
            match = re.match(r'\s*- (\S+)', line)
            if match:
                fixed = (match.group(1) in named or
                         any(re.fullmatch(pattern, match.group(1)) for pattern in args.clock))
                count += fixed
            if fixed and '+ ROUTED' in line:
                line = line.replace('+ ROUTED', '+ FIXED')
        lines.append(line)
    if count == 0:
        raise SystemExit('patch_fixed: no net matches the clock patterns or the list')
    with open(args.out, 'w') as file:
        file.write(''.join(lines))
    print(f'patch_fixed: {count} clock and kept nets marked FIXED')


if __name__ == '__main__':
    main()
