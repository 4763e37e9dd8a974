# ============================================================================
# metal_hold.py  Scratch layout for the 1.2 route: held wiring, tap pins
# ============================================================================
"""Reads the trimmed layout and writes a scratch copy for the router. Every
net but the new ones becomes a special net with its wiring as special
wiring, which the router leaves as it is. Each spare input added to a 1.1
net moves to a branch net of its own, whose second pin is a block pin laid
on that net's wiring, on M2 to M4, at the point nearest the spare input. The
held wire under the tap pin is opened around it by the rule spacing, so the
router reaches the pin from the layer above or below. The branch's wiring
is spliced into the 1.1 net afterwards, where its last via lands on the
unbroken wire.

Run in OpenROAD: openroad -python -exit flow/metal_hold.py
Environment: METAL_DEF, METAL_NETS, METAL_PINS, METAL_OUT, METAL_BRANCHES,
PLATFORM.
"""

import os
from collections import defaultdict

import odb
from openroad import Design, Tech

platform = os.environ['PLATFORM']
lefs = [f'{platform}/lef/asap7_tech_1x_201209.lef']
lefs += [f'{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef' for vt in ('R', 'L', 'SL')]
lefs += [f'{platform}/lef/{macro}.lef' for macro in ('fakeram7_256x256', 'fakeram_256x64', 'fakeram7_128x64')]

tech = Tech()
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.environ['METAL_DEF'])
block = design.getBlock()

roles = defaultdict(set)
with open(os.environ['METAL_NETS']) as file:
    for line in file:
        role, name = line.split()
        roles[name].add(role)
new_nets = {name for name, found in roles.items() if 'new' in found}

# Spare inputs added to 1.1 nets, by net
added = defaultdict(set)
with open(os.environ['METAL_PINS']) as file:
    for line in file:
        kind, net, inst, pin = line.split()[:4]
        if kind == 'added' and 'tapped' in roles[net]:
            added[net].add((inst, pin))

# ----------------------------------------------------------------------------
# Tap pins
# ----------------------------------------------------------------------------

TAP_LAYERS = ('M2', 'M3', 'M4')

# Tap pin length along the wire, and the opening on each side of it, in DEF
# units. The pin holds the landing of a VIA23 or VIA34 (at most 40 along
# the wire), and the opening exceeds the end-to-end spacing of M2 to M4.
PIN_LENGTH = {'M2': 40, 'M3': 40, 'M4': 48}
OPENING    = 48
STEP       = 9


def wire_shapes(net):
    """Every shape of a net's wiring: ('via', via, x, y, box) or
    ('wire', layer, x0, y0, x1, y1)."""
    found = []
    wire = net.getWire()
    if wire is None:
        return found
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                found.append(('via', via, step.point.x(), step.point.y(), shape.getBox()))
            else:
                found.append(('wire', shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return found


def layer_boxes(shapes, name):
    """Boxes that the shapes draw on one metal layer, vias' landings included."""
    boxes = []
    for item in shapes:
        if item[0] == 'wire':
            if item[1].getName() == name:
                boxes.append(item[2:])
        else:
            for box in item[1].getBoxes():
                if box.getTechLayer() and box.getTechLayer().getName() == name:
                    boxes.append((item[2] + box.xMin(), item[3] + box.yMin(), item[2] + box.xMax(), item[3] + box.yMax()))
    return boxes


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def pin_centre(inst_name, pin_name):
    box = block.findInst(inst_name).findITerm(pin_name).getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def choose_tap(shapes, target):
    """The wire, the tap pin and the opening nearest the target point. The
    opening may overlap no other shape of the net on that layer, so that no
    landing of the net's own vias stands beside the pin."""
    best = None
    for index, item in enumerate(shapes):
        if item[0] != 'wire' or item[1].getName() not in TAP_LAYERS:
            continue
        layer = item[1].getName()
        x0, y0, x1, y1 = item[2:]
        horizontal = (x1 - x0) >= (y1 - y0)
        half = PIN_LENGTH[layer] // 2 + OPENING
        low, high = (x0, x1) if horizontal else (y0, y1)
        others = [box for number, box in enumerate(layer_boxes(shapes, layer))]
        own = (x0, y0, x1, y1)
        position = low + half
        while position <= high - half:
            if horizontal:
                opening = (position - half, y0, position + half, y1)
                point = (position, (y0 + y1) // 2)
            else:
                opening = (x0, position - half, x1, position + half)
                point = ((x0 + x1) // 2, position)
            clear = all(not overlaps(opening, box) for box in others if box != own)
            if clear:
                distance = abs(point[0] - target[0]) + abs(point[1] - target[1])
                if best is None or distance < best[0]:
                    best = (distance, index, layer, horizontal, point, opening)
            position += STEP
    if best is None:
        raise SystemExit('metal_hold: no wire of the net on M2 to M4 can take a tap pin')
    return best


# ----------------------------------------------------------------------------
# Branch nets and held wiring
# ----------------------------------------------------------------------------

branches = []
openings = {}
for name in sorted(added):
    net = block.findNet(name)
    shapes = wire_shapes(net)
    for number, (inst_name, pin_name) in enumerate(sorted(added[name])):
        distance, index, layer, horizontal, point, opening = choose_tap(shapes, pin_centre(inst_name, pin_name))
        branch = odb.dbNet_create(block, f'metal_branch_{len(branches)}')
        branch.setSigType('SIGNAL')
        iterm = block.findInst(inst_name).findITerm(pin_name)
        iterm.disconnect()
        iterm.connect(branch)

        half = PIN_LENGTH[layer] // 2
        x0, y0, x1, y1 = shapes[index][2:]
        if horizontal:
            box = (point[0] - half, y0, point[0] + half, y1)
        else:
            box = (x0, point[1] - half, x1, point[1] + half)
        bterm = odb.dbBTerm_create(branch, f'metal_tap_{len(branches)}')
        bterm.setIoType('INPUT')
        bterm.setSigType('SIGNAL')
        bpin = odb.dbBPin_create(bterm)
        odb.dbBox_create(bpin, tech.getDB().getTech().findLayer(layer), *box)
        bpin.setPlacementStatus('FIRM')

        openings.setdefault(name, []).append((index, horizontal, opening))
        branches.append((branch.getName(), name, inst_name, pin_name, layer, point[0], point[1], distance, *box))

held = 0
shapes_written = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in new_nets or net.getName().startswith('metal_branch_'):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    found = wire_shapes(net)
    cuts = {index: (horizontal, opening) for index, horizontal, opening in openings.get(net.getName(), [])}
    swire = odb.dbSWire_create(net, 'ROUTED')
    for index, item in enumerate(found):
        if item[0] == 'via':
            odb.dbSBox_create(swire, item[1], item[2], item[3], 'NONE')
            shapes_written += 1
            continue
        x0, y0, x1, y1 = item[2:]
        pieces = [(x0, y0, x1, y1)]
        if index in cuts:
            horizontal, opening = cuts[index]
            if horizontal:
                pieces = [(x0, y0, opening[0], y1), (opening[2], y0, x1, y1)]
            else:
                pieces = [(x0, y0, x1, opening[1]), (x0, opening[3], x1, y1)]
        for piece in pieces:
            if piece[2] > piece[0] and piece[3] > piece[1]:
                odb.dbSBox_create(swire, item[1], *piece, 'NONE')
                shapes_written += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1

missing = new_nets - {net.getName() for net in block.getNets()}
if missing:
    raise SystemExit(f'metal_hold: new nets missing from the layout, such as {sorted(missing)[0]}')

odb.write_def(block, os.environ['METAL_OUT'])
with open(os.environ['METAL_BRANCHES'], 'w') as file:
    for entry in branches:
        file.write(' '.join(str(value) for value in entry) + '\n')
for entry in branches:
    print(f'metal_hold: {entry[0]} joins {entry[2]}/{entry[3]} to {entry[1]} on {entry[4]} at '
          f'({entry[5]} {entry[6]}), {entry[7] / 1000:.2f} um from the pin')
print(f'metal_hold: {held} nets held with {shapes_written} shapes, {len(branches)} branches, '
      f'{len(new_nets)} new nets to route')
