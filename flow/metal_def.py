# ============================================================================
# metal_def.py  DEF net entries and their wiring, for the 1.2 ECO
# ============================================================================
"""Reads the NETS section of a DEF written by OpenROAD, splits a net's
entry into its connections and its wiring, and writes wiring back. A wiring
element is one path of the DEF: a wire of one or two points on a layer,
with a via at its last point, or a patch rectangle."""

import re

VIA_LAYERS = re.compile(r'^VIA(\d)(\d)$')


def read_nets(path):
    """Lines of the file, the first and last line of each net's entry, and
    the lines of the NETS and END NETS statements."""
    lines = open(path).read().split('\n')
    start = lines.index(next(line for line in lines if line.startswith('NETS ')))
    end = lines.index('END NETS', start)
    entries = {}
    index = start + 1
    while index < end:
        first = index
        name = lines[index].split()[1]
        while not lines[index].rstrip().endswith(';'):
            index += 1
        entries[name] = (first, index)
        index += 1
    return lines, entries, start, end


def split_entry(lines):
    """Connection lines and wiring elements of one net's entry, whose
    wiring the writer puts one path to a line after its connections."""
    lines = list(lines)
    lines[-1] = lines[-1].rstrip()
    if not lines[-1].endswith(';'):
        raise ValueError(f'unterminated entry {lines[0].split()[1]}')
    lines[-1] = lines[-1][:-1].rstrip()
    at = next((index for index, line in enumerate(lines) if line.strip().startswith('+ ROUTED')), len(lines))
    head = [line for line in lines[:at] if line.strip()]
    elements = []
    for index, line in enumerate(lines[at:]):
        tokens = line.split()
        if index == 0:
            tokens = tokens[2:]
        elif tokens[0] == 'NEW':
            tokens = tokens[1:]
        else:
            raise ValueError(f'unread wiring line {line.strip()}')
        elements.append(parse_element(tokens))
    return head, elements


def parse_element(tokens):
    """One path: layer, points, via name and rectangle."""
    layer = tokens[0]
    taper = len(tokens) > 1 and tokens[1] == 'TAPER'
    if taper:
        tokens = tokens[:1] + tokens[2:]
    points = []
    via = None
    rect = None
    index = 1
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token == '(':
            close = tokens.index(')', index)
            values = tokens[index + 1:close]
            if len(values) != 2:
                raise ValueError(f'unread point {" ".join(tokens)}')
            x = last[0] if values[0] == '*' else int(values[0])
            y = last[1] if values[1] == '*' else int(values[1])
            last = (x, y)
            points.append(last)
            index = close + 1
        elif token == 'RECT':
            values = tokens[index + 2:index + 6]
            rect = tuple(int(value) for value in values)
            index += 7
        elif VIA_LAYERS.match(token):
            via = token
            index += 1
        else:
            raise ValueError(f'unread wiring {" ".join(tokens)}')
    if not points or len(points) > 2 or (rect and (via or len(points) > 1)):
        raise ValueError(f'unread wiring {" ".join(tokens)}')
    return {'layer': layer, 'taper': taper, 'points': points, 'via': via, 'rect': rect}


def via_layers(via):
    """Bottom and top metal of a via, such as M2 and M3 for VIA23."""
    match = VIA_LAYERS.match(via)
    return f'M{match.group(1)}', f'M{match.group(2)}'


def element_layers(element):
    """Every layer that an element draws on, cuts included (V2 for VIA23)."""
    layers = set()
    if len(element['points']) == 2 or element['rect']:
        layers.add(element['layer'])
    if element['via']:
        bottom, top = via_layers(element['via'])
        layers |= {bottom, top, f'V{bottom[1:]}'}
    return layers


def format_element(element, first):
    text = ('+ ROUTED ' if first else 'NEW ') + element['layer']
    if element['taper']:
        text += ' TAPER'
    previous = None
    for x, y in element['points']:
        if previous is None:
            text += f' ( {x} {y} )'
        else:
            text += f' ( {"*" if x == previous[0] else x} {"*" if y == previous[1] else y} )'
        previous = (x, y)
    if element['rect']:
        text += ' RECT ( {} {} {} {} ) '.format(*element['rect'])
    if element['via']:
        text += ' ' + element['via']
    return text


def element_key(element):
    return (element['layer'], element['taper'], tuple(element['points']), element['via'], element['rect'])


def format_entry(head, elements):
    """Entry lines in the writer's layout: connections, then one path a line."""
    lines = list(head)
    for index, element in enumerate(elements):
        lines.append('      ' + format_element(element, index == 0))
    lines[-1] += ' ;'
    return lines


def replace_entries(lines, entries, start, end, replaced, added=()):
    """The file's lines with some entries replaced and new ones appended."""
    output = lines[:start + 1]
    for name, (first, last) in sorted(entries.items(), key=lambda item: item[1][0]):
        output += replaced.get(name, lines[first:last + 1])
    for entry in added:
        output += entry
    output += lines[end:]
    count = sum(1 for line in output[start + 1:output.index('END NETS', start)] if line.startswith('    - '))
    output[start] = f'NETS {count} ;'
    return output
