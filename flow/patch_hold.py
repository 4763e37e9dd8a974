# ============================================================================
# patch_hold.py  Held 1.0 wiring as special nets for the patch route
# ============================================================================
"""Reads the patched layout and writes a copy in which every routed net
outside the patch is a special net with its shapes as special wiring, and
the patch's nets have no wiring. The router then routes the patch's nets
alone and cannot move a 1.0 wire.

A 1.0 clock net (PATCH_CLOCK, a list of name patterns) is never released,
so the tree keeps its 1.0 wiring; only its leaf nets that gain new flops are
among the patch's nets. A 1.0 net with more than PATCH_KEEP_PINS pins, such
as a scan-enable or reset branch, is released only where its wiring lies
on a new pin itself: routed again whole, one such branch came out longer
and broke the slew limit at its far flops. The nets kept are listed in
PATCH_KEPT, and the rule repair holds them as it holds the clock nets.

Run in OpenROAD: openroad -python -exit flow/patch_hold.py
Environment: PATCH_DEF, PATCH_NETS, PATCH_EXTRA, PATCH_CELLS, PATCH_OUT,
PATCH_RELEASED, PATCH_CLOCK, PATCH_KEEP_PINS, PATCH_KEPT, PLATFORM.
"""

import os
import re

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
design.readDef(os.environ['PATCH_DEF'])
block = design.getBlock()

clock_patterns = os.environ['PATCH_CLOCK'].split()
if not clock_patterns:
    raise SystemExit('patch_hold: PATCH_CLOCK names no clock nets')


def is_clock(name):
    return any(re.fullmatch(pattern, name) for pattern in clock_patterns)


keep_pins = int(os.environ['PATCH_KEEP_PINS'])
kept = []


with open(os.environ['PATCH_NETS']) as file:
    patch_nets = set(file.read().split())
with open(os.environ['PATCH_CELLS']) as file:
    patch_cells = set(file.read().split())

# Nets that a check of an earlier round found too close to the patch's
# wiring are routed again with it.
with open(os.environ['PATCH_EXTRA']) as file:
    extra_nets = set(file.read().split()) - patch_nets

# ----------------------------------------------------------------------------
# Pins of the new cells
# ----------------------------------------------------------------------------

# A new cell sits in sites that held fillers, under 1.0 wiring of the lower
# layers. A held net whose wire or via on M1 to M2 comes within this margin
# of a new cell's pin would shut the pin in, so such a net is routed again
# with the patch.
ACCESS_LAYERS = {'M1', 'V1', 'M2'}
ACCESS_MARGIN = 60
BIN           = 1000

# A net kept whole for its many pins (below) is released only where its
# wiring lies on a new pin itself.
KEPT_MARGIN   = 0


def pin_index(margin):
    bins = {}
    for inst in block.getInsts():
        if inst.getName() not in patch_cells:
            continue
        for iterm in inst.getITerms():
            if iterm.getSigType() in ('POWER', 'GROUND'):
                continue
            rect = iterm.getBBox()
            area = (rect.xMin() - margin, rect.yMin() - margin,
                    rect.xMax() + margin, rect.yMax() + margin)
            for bx in range(area[0] // BIN, area[2] // BIN + 1):
                for by in range(area[1] // BIN, area[3] // BIN + 1):
                    bins.setdefault((bx, by), []).append(area)
    return bins


pin_bins = {False: pin_index(ACCESS_MARGIN), True: pin_index(KEPT_MARGIN)}


def blocks_pin(x0, y0, x1, y1, kept=False):
    for bx in range(x0 // BIN, x1 // BIN + 1):
        for by in range(y0 // BIN, y1 // BIN + 1):
            for ax0, ay0, ax1, ay1 in pin_bins[kept].get((bx, by), ()):
                if x0 < ax1 and ax0 < x1 and y0 < ay1 and ay0 < y1:
                    return True
    return False

# ----------------------------------------------------------------------------
# Wiring to special wiring
# ----------------------------------------------------------------------------

held = 0
shapes = 0
cleared = 0
released = []
for net in block.getNets():
    if net.isSpecial():
        continue
    wire = net.getWire()
    if net.getName() in patch_nets:
        if wire is not None:
            odb.dbWire_destroy(wire)
            cleared += 1
        continue
    if wire is None:
        continue

    found = []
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

    big = len(net.getITerms()) + len(net.getBTerms()) > keep_pins
    near = net.getName() in extra_nets and not is_clock(net.getName())
    for item in found:
        if near or is_clock(net.getName()):
            break
        if item[0] == 'via':
            box = item[4]
            layers = {layer.getName() for layer in (item[1].getBottomLayer(), item[1].getTopLayer())}
            if layers & ACCESS_LAYERS and blocks_pin(box.xMin(), box.yMin(), box.xMax(), box.yMax(), big):
                near = True
                break
        elif item[1].getName() in ACCESS_LAYERS and blocks_pin(*item[2:], big):
            near = True
            break
    if big and not near and not is_clock(net.getName()):
        kept.append(net.getName())
    if near:
        odb.dbWire_destroy(wire)
        released.append(net.getName())
        continue

    swire = odb.dbSWire_create(net, 'ROUTED')
    for item in found:
        if item[0] == 'via':
            odb.dbSBox_create(swire, item[1], item[2], item[3], 'NONE')
        else:
            odb.dbSBox_create(swire, *item[1:], 'NONE')
        shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1

missing = patch_nets - {net.getName() for net in block.getNets()}
if missing:
    raise SystemExit(f'patch_hold: {len(missing)} patch nets are not in the layout, such as {sorted(missing)[0]}')

odb.write_def(block, os.environ['PATCH_OUT'])
with open(os.environ['PATCH_KEPT'], 'w') as file:
    file.write('\n'.join(sorted(kept)) + '\n')
with open(os.environ['PATCH_RELEASED'], 'w') as file:
    file.write('\n'.join(sorted(released)) + '\n')
print(f'patch_hold: {held} nets held with {shapes} shapes, {cleared} patch nets cleared, '
      f'{len(released)} nets near new pins released, {len(kept)} nets of more than {keep_pins} pins kept, '
      f'{len(patch_nets) + len(released)} to route')
