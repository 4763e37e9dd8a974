# ============================================================================
# patch_compare.py  Nets whose wiring the ECO changed
# ============================================================================
"""Compares the NETS section of the 1.0 final DEF with that of the ECO's
layout, net by net, and writes the nets whose wiring differs by class: the
patch's own nets, 1.0 nets released near new pins, and other 1.0 nets. A
clock net among the last fails the run, since the tree keeps its trunk and
every 1.0 wire."""

import argparse
import re
import sys

NET = re.compile(r'^\s*- (\S+)')
ROUTE = re.compile(r'^\+ (ROUTED|FIXED|COVER|NOSHIELD)')


def wiring(path):
    """Net name to the sorted lines of its routing, connections left out."""
    nets = {}
    inside = False
    name = None
    routing = []
    for line in open(path):
        if line.startswith('NETS '):
            inside = True
            continue
        if line.startswith('END NETS'):
            break
        if not inside:
            continue
        match = NET.match(line)
        if match:
            name = match.group(1)
            routing = []
            seen = False
        text = line.strip()
        if ROUTE.match(text) or text.startswith('NEW ') or seen:
            seen = True
            routing.append(ROUTE.sub('NEW', text).rstrip(' ;'))
        if text.endswith(';'):
            nets[name] = sorted(routing)
            seen = False
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True)
    parser.add_argument('--eco', required=True)
    parser.add_argument('--patch-nets', required=True)
    parser.add_argument('--released', required=True)
    parser.add_argument('--clock', action='append', default=[])
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    base = wiring(args.base)
    eco = wiring(args.eco)
    patch = set(open(args.patch_nets).read().split())
    released = set(open(args.released).read().split())
    if not base or not eco:
        sys.exit('patch_compare: a layout has no NETS section')

    changed = sorted(name for name in eco if name in base and eco[name] != base[name])
    new = sorted(name for name in eco if name not in base)
    classes = {'patch': [], 'released': [], 'other': []}
    for name in changed + new:
        key = 'patch' if name in patch else 'released' if name in released else 'other'
        classes[key].append(name)
    clocks = [name for name in classes['other'] + classes['released']
              if any(re.fullmatch(pattern, name) for pattern in args.clock)]

    with open(args.report, 'w') as out:
        out.write(f'{"nets_changed":24s} {len(changed) + len(new)}\n')
        out.write(f'{"patch_nets":24s} {len(classes["patch"])}\n')
        out.write(f'{"released_1.0_nets":24s} {len(classes["released"])}\n')
        out.write(f'{"other_1.0_nets":24s} {len(classes["other"])}\n')
        out.write(f'{"clock_1.0_nets":24s} {len(clocks)}\n')
        for key in ('released', 'other'):
            for name in classes[key]:
                out.write(f'{key} {name}\n')
        for name in clocks:
            out.write(f'clock {name}\n')
    print(f'patch_compare: {len(changed) + len(new)} nets changed: {len(classes["patch"])} of the patch, '
          f'{len(classes["released"])} released 1.0 nets, {len(classes["other"])} other 1.0 nets, '
          f'{len(clocks)} 1.0 clock nets')
    if clocks:
        sys.exit(f'patch_compare: the wiring of 1.0 clock nets changed, such as {clocks[0]}')


if __name__ == '__main__':
    main()
