# ============================================================================
# patch_keepout.py  Keep-outs over the 1.0 clock tree's lower wiring
# ============================================================================
"""Writes the boxes of the wires and vias on M2 of the 1.0 clock nets and
of the 1.0 nets with more than PATCH_KEEP_PINS pins, each widened by a
spacing, one box a line in database units. The ECO's edit places no new
flop or spare cell over them: a flop's M2 obstruction there would short a
wire that the patch route keeps as it is.

Run in OpenROAD: openroad -python -exit flow/patch_keepout.py
Environment: PATCH_DEF (the 1.0 final DEF), PATCH_CLOCK (name patterns),
PATCH_KEEP_PINS,
PATCH_OUT, PLATFORM.
"""

import os
import re

import odb
from openroad import Design, Tech

LAYERS  = {'M2'}
SPACING = 40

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

patterns = os.environ['PATCH_CLOCK'].split()
keep_pins = int(os.environ['PATCH_KEEP_PINS'])
if not patterns:
    raise SystemExit('patch_keepout: PATCH_CLOCK names no clock nets')

boxes = []
nets = 0
for net in block.getNets():
    if net.isSpecial():
        continue
    big = len(net.getITerms()) + len(net.getBTerms()) > keep_pins
    if not big and not any(re.fullmatch(pattern, net.getName()) for pattern in patterns):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    nets += 1
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
            else:
                layers = {shape.getTechLayer().getName()}
            if not layers & LAYERS:
                continue
            boxes.append((shape.xMin() - SPACING, shape.yMin() - SPACING,
                          shape.xMax() + SPACING, shape.yMax() + SPACING))

with open(os.environ['PATCH_OUT'], 'w') as file:
    for box in boxes:
        file.write('%d %d %d %d\n' % box)
print(f'patch_keepout: {len(boxes)} boxes on {nets} clock nets and nets of more than {keep_pins} pins')
