#!/usr/bin/env python3
# ============================================================================
# metal_trim.py  Wire stubs of pins that left their 1.1 nets
# ============================================================================
"""Takes the edited DEF, in which the cut count nets and the spare tie nets
still carry their 1.1 wiring, and removes the wiring that led only to the
pins that left them. The wiring is read as a graph of points on layers,
joined by wires and vias, and each point that ends a branch without a pin
of the net is taken away until none is left. A wire whose far part served a
gone pin is shortened to the points that it still joins. The rest of the
wiring stays as it was.

Usage: metal_trim.py --def EDIT.def --nets NETS.txt --pins PINS.txt
                     --out TRIMMED.def --report REPORT.txt
"""

import argparse
import sys
from collections import defaultdict

import metal_def


# Patch beside a via landing that lost its wires, in DEF units: with the
# landing it passes the minimum area of M2 to M4.
PATCH_LENGTH = 40
HALF_WIDTH   = {'M1': 9, 'M2': 9, 'M3': 9, 'M4': 12}


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def on_pin(node, shapes):
    return any(node[0] == layer and inside(node[1:], box) for layer, box in shapes)


def on_segment(point, first, second):
    return (min(first[0], second[0]) <= point[0] <= max(first[0], second[0]) and
            min(first[1], second[1]) <= point[1] <= max(first[1], second[1]))


def wiring_graph(elements):
    """Nodes (layer, x, y) and the edges between them, each edge tagged with
    the element that draws it and, for a wire, its end points."""
    nodes = set()
    for element in elements:
        for point in element['points']:
            nodes.add((element['layer'], *point))
        if element['via']:
            for layer in metal_def.via_layers(element['via']):
                nodes.add((layer, *element['points'][-1]))
    edges = []
    for index, element in enumerate(elements):
        points = element['points']
        if len(points) == 2:
            layer = element['layer']
            along = sorted((node for node in nodes if node[0] == layer and on_segment(node[1:], *points)),
                           key=lambda node: (node[1], node[2]))
            for first, second in zip(along, along[1:]):
                edges.append((first, second, index))
        if element['via']:
            bottom, top = metal_def.via_layers(element['via'])
            edges.append(((bottom, *points[-1]), (top, *points[-1]), index))
    return nodes, edges


def trim(elements, kept_pins, gone_pins):
    nodes, edges = wiring_graph(elements)
    anchored = {node for node in nodes if any(on_pin(node, shapes) for shapes in kept_pins)}

    neighbours = defaultdict(set)
    for first, second, _ in edges:
        neighbours[first].add(second)
        neighbours[second].add(first)
    alive = set(nodes)
    loose = [node for node in alive if len(neighbours[node]) <= 1 and node not in anchored]
    while loose:
        node = loose.pop()
        if node not in alive:
            continue
        alive.discard(node)
        for other in neighbours.pop(node, set()):
            neighbours[other].discard(node)
            if other in alive and len(neighbours[other]) <= 1 and other not in anchored:
                loose.append(other)

    kept_edges = [(first, second, index) for first, second, index in edges if first in alive and second in alive]

    # A via landing that loses every wire on its layer gets a patch along
    # one of them, since the landing alone is below the layer's minimum area.
    patches = []
    wired = {node for first, second, _ in kept_edges for node in (first, second) if first[0] == second[0]}
    landings = {node for first, second, _ in kept_edges for node in (first, second) if first[0] != second[0]}
    for node in sorted(landings - wired):
        for first, second, index in edges:
            if first[0] != second[0] or node not in (first, second):
                continue
            other = second if node == first else first
            half = HALF_WIDTH[node[0]]
            sign_x = (other[1] > node[1]) - (other[1] < node[1])
            sign_y = (other[2] > node[2]) - (other[2] < node[2])
            if sign_x:
                rect = (min(0, sign_x * PATCH_LENGTH), -half, max(0, sign_x * PATCH_LENGTH), half)
            else:
                rect = (-half, min(0, sign_y * PATCH_LENGTH), half, max(0, sign_y * PATCH_LENGTH))
            patches.append({'layer': node[0], 'taper': False, 'points': [node[1:]], 'via': None, 'rect': rect})
            break
    result = []
    shortened = 0
    for index, element in enumerate(elements):
        mine = [(first, second) for first, second, owner in kept_edges if owner == index]
        points = element['points']
        if element['rect']:
            x, y = points[0]
            box = (x + element['rect'][0], y + element['rect'][1], x + element['rect'][2], y + element['rect'][3])
            if (element['layer'], x, y) in alive or any(node[0] == element['layer'] and inside(node[1:], box) for node in alive):
                result.append(element)
            continue
        wire = [pair for pair in mine if pair[0][0] == pair[1][0] == element['layer'] and len(points) == 2]
        via = element['via'] and any(pair[0][1:] == pair[1][1:] and pair[0][0] != pair[1][0] for pair in mine)
        if not wire and not via:
            continue
        copy = dict(element)
        if wire:
            ends = sorted({node[1:] for pair in wire for node in pair})
            span = [ends[0], ends[-1]]
            if points[0] > points[1]:
                span.reverse()
            if element['via'] and not via:
                copy['via'] = None
            if via and span[-1] != points[-1]:
                raise SystemExit('metal_trim: a kept via is off the end of its shortened wire')
            if span != list(points):
                shortened += 1
            copy['points'] = span
        else:
            copy['points'] = [points[-1]]
        result.append(copy)

    # Every kept pin on one piece of wiring, and nothing left on a gone pin
    joined = set()
    if anchored:
        stack = [next(iter(anchored))]
        while stack:
            node = stack.pop()
            if node in joined:
                continue
            joined.add(node)
            stack.extend(neighbours.get(node, ()))
    if not anchored <= joined:
        raise SystemExit('metal_trim: the trimmed wiring no longer joins every kept pin')
    for shapes in kept_pins:
        if not any(on_pin(node, shapes) for node in anchored):
            raise SystemExit('metal_trim: a kept pin has no wiring')
    for shapes in gone_pins:
        if any(on_pin(node, shapes) for node in alive):
            raise SystemExit('metal_trim: wiring is left on a pin that left the net')
    return result + patches, shortened, len(patches)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--nets', required=True)
    parser.add_argument('--pins', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    roles = defaultdict(set)
    for line in open(args.nets):
        role, name = line.split()
        roles[name].add(role)
    trimmed_nets = sorted(name for name, found in roles.items() if found & {'cut', 'tie'})
    if not trimmed_nets:
        sys.exit('metal_trim: no cut or tie nets are listed')

    # Shapes of each pin of a net, by the instance and pin that they belong to
    kept = defaultdict(lambda: defaultdict(list))
    gone = defaultdict(lambda: defaultdict(list))
    for line in open(args.pins):
        kind, net, inst, pin, layer = line.split()[:5]
        box = tuple(int(value) for value in line.split()[5:9])
        if kind == 'pin':
            kept[net][inst, pin].append((layer, box))
        elif kind == 'left':
            gone[net][inst, pin].append((layer, box))

    lines, entries, start, end = metal_def.read_nets(args.def_path)
    replaced = {}
    report = []
    for name in trimmed_nets:
        if not gone[name]:
            sys.exit(f'metal_trim: no pin left {name}')
        first, last = entries[name]
        head, elements = metal_def.split_entry(lines[first:last + 1])
        result, shortened, patches = trim(elements, list(kept[name].values()), list(gone[name].values()))
        replaced[name] = metal_def.format_entry(head, result)
        report.append(f'{name:20s} {len(elements):4d} paths  {len(elements) - len(result):3d} removed  '
                      f'{shortened:3d} shortened  {patches:2d} landing patches  {len(gone[name]):3d} pins gone  {len(kept[name]):3d} pins kept')

    with open(args.out, 'w') as file:
        file.write('\n'.join(metal_def.replace_entries(lines, entries, start, end, replaced)))
    with open(args.report, 'w') as file:
        file.write('\n'.join(report) + '\n')
    for line in report:
        print(f'metal_trim: {line}')


if __name__ == '__main__':
    main()
