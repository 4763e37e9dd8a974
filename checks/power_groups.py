#!/usr/bin/env python3
# ============================================================================
# power_groups.py  Sign-off power by unit, register and clock group
# ============================================================================

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

UNITS = ('u_cost', 'lanes', 'u_belief', 'u_stream_out', 'u_norm', 'u_decide',
         'u_seq', 'u_cdc', 'u_stream_in', 'u_apb', 'others')
MEMORY_UNIT = re.compile(r'u_(cand|msg|edge)_mem')

REGISTER = re.compile(r'(S?DFF|SDF|DHL|DLL|ASYNC_DFF)')
BUFFER = re.compile(r'(BUF|INV|CKINV|HB)')
PHYSICAL = re.compile(r'(FILLER|TAPCELL|DECAP)')
SCAN_PINS = {'register': ('SE', 'SI'), 'gate': ('SE',)}

CLOCK_PORTS = ('clk', 'apb_clk')
TOLERANCE_MW = 0.01

METHOD = ('Each combinational cell is charged to the units of the registers, clock gates, '
          'memory pins and output ports that its output reaches through other combinational '
          'cells. A cell that reaches several units counts as shared, and one that reaches '
          'only scan pins counts as scan.')


def fail(message):
    sys.exit(f'power-groups: FAIL, {message}')


def need(path):
    path = Path(path)
    if not path.is_file():
        fail(f'{path} is missing')
    return path


def unit_of(name):
    first = name.split('.', 1)[0]
    if first.startswith('g_lane['):
        return 'lanes'
    if first in UNITS:
        return first
    if MEMORY_UNIT.match(first):
        return 'memories'
    return 'others'


# ----------------------------------------------------------------------------
# Sign-off files
# ----------------------------------------------------------------------------

def read_instances(path):
    rows = {}
    with open(need(path)) as table:
        header = table.readline().rstrip('\n').split('\t')
        if header != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            fail(f'{path}:1: unexpected header')
        for number, line in enumerate(table, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                fail(f'{path}:{number}: unparsed line {line.rstrip()!r}, {len(fields)} fields, not 6')
            try:
                values = tuple(float(field) for field in fields[2:])
            except ValueError:
                fail(f'{path}:{number}: unparsed line {line.strip()!r}')
            if fields[0] in rows:
                fail(f'{path}:{number}: {fields[0]} given twice')
            rows[fields[0]] = (fields[1],) + values
    if not rows:
        fail(f'{path} holds no instance')
    return rows


def read_report(path):
    with open(need(path)) as report:
        try:
            data = json.load(report)
            figures = data['figures']
            return data['name'], figures['power_mw'], figures['period_clk_ns']
        except (ValueError, KeyError) as error:
            fail(f'{path}: no {error}')


def read_macro_power(path):
    path = need(path)
    with open(path, 'rb') as config:
        try:
            data = tomllib.load(config)
        except tomllib.TOMLDecodeError as error:
            fail(f'{path}: {error}')
    if 'power' in data:
        stated = data['power'].get('macro_mw')
        if not stated:
            fail(f'{path}: [power] has no macro_mw')
        return path, stated
    if 'include' in data:
        return read_macro_power(data['include'])
    fail(f'{path}: no [power] table and no include')


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(need(path)) as lines:
        for number, line in enumerate(lines, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.rstrip('\n'))
            if not match:
                fail(f'{path}:{number}: unparsed line {line.strip()!r}')
            name = re.sub(r'\\(.)', r'\1', match.group(1))
            activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_clock_energy(paths):
    """Energy a transition at the clock pin of each macro view, in pJ."""
    energy = {}
    for path in paths:
        text = need(path).read_text()
        if not re.search(r'capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)', text) \
                or not re.search(r'voltage_unit\s*:\s*"1V"', text):
            fail(f'{path}: energy unit is not 1 V x 1 pF')
        for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            body = block(text, cell.end() - 1)
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin_body = block(body, pin.end() - 1)
                if not re.search(r'\bclock\s*:\s*true', pin_body):
                    continue
                tables = [re.search(rf'{side}_power\s*\([^)]*\)\s*\{{[^}}]*values\s*\(([^)]*)\)', pin_body)
                          for side in ('rise', 'fall')]
                if None in tables:
                    fail(f'{path}: clock pin {pin.group(1)} of {cell.group(1)} has no rise and fall power')
                means = []
                for table in tables:
                    values = [float(value) for value in re.findall(r'[-\d.eE+]+', table.group(1))]
                    means.append(sum(values) / len(values))
                energy[cell.group(1)] = (pin.group(1), sum(means) / 2)
    return energy


def block(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == '{':
            depth += 1
        elif text[position] == '}':
            depth -= 1
            if depth == 0:
                return text[start + 1:position]
    fail('unbalanced braces in a Liberty file')


# ----------------------------------------------------------------------------
# Cell views and netlist
# ----------------------------------------------------------------------------

def read_lefs(paths):
    pins = {}
    blocks = set()
    for path in paths:
        macro = pin = None
        for line in open(need(path)):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro, pin = words[1], None
                pins[macro] = {}
            elif macro and words[0] == 'CLASS' and words[1] == 'BLOCK':
                blocks.add(macro)
            elif macro and words[0] == 'PIN':
                pin = re.sub(r'\[\d+\]$', '', words[1])
            elif macro and pin and words[0] == 'DIRECTION':
                pins[macro][pin] = words[1]
            elif words[0] == 'END' and len(words) > 1:
                if words[1] == macro:
                    macro = pin = None
                elif pin and re.sub(r'\[\d+\]$', '', words[1]) == pin:
                    pin = None
    if not pins:
        fail('no cell view in the LEF files')
    return pins, blocks


TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|[().,;{}\[\]:=]|\S)", re.S)


class Netlist:
    """A flat structural netlist: instances, their pin nets, and the ports."""

    def __init__(self, path):
        self.path = need(path)
        self.text = self.path.read_text()
        self.tokens = []
        self.starts = []
        for match in TOKEN.finditer(self.text):
            if match.group(1) is not None:
                self.tokens.append(match.group(1))
                self.starts.append(match.start())
        self.tokens.append('')
        self.position = 0
        self.buses = {}
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.connections = {}
        self.aliases = {}
        self.parse()
        del self.text, self.tokens, self.starts

    def error(self, message):
        line = self.text.count('\n', 0, self.starts[min(self.position, len(self.starts) - 1)]) + 1
        fail(f'{self.path}:{line}: {message}')

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            self.error(f'unparsed, {expected!r} expected, {token!r} found')
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith('\\'):
            return token[1:]
        if not re.match(r'[A-Za-z_]', token):
            self.error(f'unparsed, a name expected, {token!r} found')
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.error(f'unparsed, a number expected, {token!r} found')
        return int(token)

    def bits(self, msb, lsb):
        step = -1 if msb >= lsb else 1
        return range(msb, lsb + step, step)

    def reference(self):
        if self.tokens[self.position] == '{':
            self.take()
            nets = self.reference()
            while self.tokens[self.position] == ',':
                self.take()
                nets += self.reference()
            self.take('}')
            return nets
        if re.match(r"\d", self.tokens[self.position]):
            token = self.take()
            width = int(token.split("'")[0]) if "'" in token else 32
            return [None] * width
        base = self.name()
        if self.tokens[self.position] == '[':
            self.take()
            msb = self.number()
            lsb = msb
            if self.tokens[self.position] == ':':
                self.take()
                lsb = self.number()
            self.take(']')
            return [f'{base}[{bit}]' for bit in self.bits(msb, lsb)]
        if base in self.buses:
            return [f'{base}[{bit}]' for bit in self.bits(*self.buses[base])]
        return [base]

    def parse(self):
        modules = 0
        while self.tokens[self.position]:
            keyword = self.tokens[self.position]
            if keyword == 'module':
                modules += 1
                if modules > 1:
                    self.error('a second module, only flat netlists are read')
                while self.take() != ';':
                    pass
            elif keyword in ('input', 'output', 'inout', 'wire'):
                self.take()
                width = None
                if self.tokens[self.position] == '[':
                    self.take()
                    msb = self.number()
                    self.take(':')
                    lsb = self.number()
                    self.take(']')
                    width = (msb, lsb)
                while True:
                    name = self.name()
                    if width:
                        self.buses[name] = width
                        nets = [f'{name}[{bit}]' for bit in self.bits(*width)]
                    else:
                        nets = [name]
                    if keyword == 'input':
                        self.inputs.update(nets)
                    elif keyword == 'output':
                        self.outputs.update(nets)
                    elif keyword == 'inout':
                        self.error('inout ports are not read')
                    if self.take() == ';':
                        break
                    self.position -= 1
                    self.take(',')
            elif keyword == 'assign':
                self.take()
                left = self.reference()
                self.take('=')
                right = self.reference()
                self.take(';')
                if len(left) != len(right):
                    self.error('assign of unequal widths')
                for target, source in zip(left, right):
                    if target is not None and source is not None:
                        self.aliases[target] = source
            elif keyword == 'endmodule':
                self.take()
            else:
                self.instance()
        if modules != 1:
            fail(f'{self.path}: no module')

    def instance(self):
        cell = self.name()
        instance = self.name()
        if instance in self.cells:
            self.error(f'instance {instance} given twice')
        self.take('(')
        pins = []
        if self.tokens[self.position] != ')':
            while True:
                self.take('.')
                pin = self.name()
                self.take('(')
                nets = self.reference() if self.tokens[self.position] != ')' else []
                self.take(')')
                pins.append((pin, nets))
                if self.take() == ')':
                    break
                self.position -= 1
                self.take(',')
        else:
            self.take(')')
        self.take(';')
        self.cells[instance] = cell
        self.connections[instance] = pins

    def resolve(self, net):
        seen = 0
        while net in self.aliases:
            net = self.aliases[net]
            seen += 1
            if seen > len(self.aliases):
                fail(f'{self.path}: assign loop at {net}')
        return net

    def connect(self, directions):
        """Drivers and loads of every net, from the pin directions of the views."""
        self.driver = {}
        self.loads = defaultdict(list)
        self.fanout = defaultdict(list)
        self.fanin = defaultdict(list)
        for net in self.inputs:
            self.driver[net] = (None, net)
        for instance, pins in self.connections.items():
            cell = self.cells[instance]
            if cell not in directions:
                fail(f'{self.path}: cell {cell} of {instance} has no LEF view')
            for pin, nets in pins:
                direction = directions[cell].get(pin)
                if direction is None:
                    fail(f'{self.path}: {cell} has no pin {pin} ({instance})')
                for net in nets:
                    if net is None:
                        continue
                    net = self.resolve(net)
                    if direction == 'OUTPUT':
                        if net in self.driver:
                            fail(f'{self.path}: net {net} has two drivers')
                        self.driver[net] = (instance, pin)
                        self.fanout[instance].append(net)
                    else:
                        self.loads[net].append((instance, pin))
                        self.fanin[instance].append(net)
        del self.connections


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

class Design:
    """Sign-off power rows, each placed in one group of the table."""

    def __init__(self, signoff, config, lefs):
        signoff = Path(signoff)
        self.name, self.power_mw, self.period_ns = read_report(signoff / 'report.json')
        self.rows = read_instances(signoff / 'power' / 'instances.tsv')
        self.limits, self.stated_mw = read_macro_power(config)
        self.activity = read_activity(signoff / 'activity' / 'activity.tcl')
        self.clock_energy = read_clock_energy(sorted((signoff / 'power').glob('macro*.lib')))
        directions, blocks = read_lefs(lefs)
        self.netlist = Netlist(signoff / 'layout' / 'final.v')
        self.netlist.connect(directions)

        cells = self.netlist.cells
        for instance, row in self.rows.items():
            if instance not in cells:
                if not PHYSICAL.match(row[0]):
                    fail(f'{instance} ({row[0]}) of the power report is missing from the netlist')
            elif cells[instance] != row[0]:
                fail(f'{instance} is {row[0]} in the power report and {cells[instance]} in the netlist')
        for instance in cells:
            if instance not in self.rows:
                fail(f'{instance} of the netlist is missing from the power report')

        self.kind = {}
        for instance, row in self.rows.items():
            cell = row[0]
            if instance not in cells:
                self.kind[instance] = 'physical'
            elif cell in blocks:
                if cell not in self.stated_mw:
                    fail(f'{self.limits}: no stated power for macro {cell}')
                if cell not in self.clock_energy:
                    fail(f'no Liberty view of macro {cell} in the power folder')
                self.kind[instance] = 'macro'
            elif 'ICG' in cell:
                self.kind[instance] = 'gate'
            elif REGISTER.match(cell):
                self.kind[instance] = 'register'
            else:
                self.kind[instance] = 'logic'
        self.trace_clocks()
        self.attribute()
        self.clock_frequency = self.activity['clk'][0] / 2 if 'clk' in self.activity else 1e9 / self.period_ns

    def trace_clocks(self):
        netlist = self.netlist
        pending = []
        for port in CLOCK_PORTS:
            if port not in netlist.inputs:
                fail(f'clock port {port} is not an input of the netlist')
            pending.append(port)
        self.off_tree = set()
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in netlist.loads[net]:
                kind = self.kind[instance]
                if kind == 'gate' and pin == 'CLK':
                    pending.extend(netlist.fanout[instance])
                elif kind in ('logic', 'clock') and BUFFER.match(netlist.cells[instance]):
                    self.kind[instance] = 'clock'
                    pending.extend(netlist.fanout[instance])
                elif kind == 'logic':
                    self.off_tree.add(instance)

    def endpoint(self, instance, pin):
        kind = self.kind[instance]
        if kind in ('register', 'gate'):
            return 'scan' if pin in SCAN_PINS[kind] else unit_of(instance)
        if kind == 'macro':
            return 'memories'
        if kind == 'clock':
            return 'clock tree'
        return None

    def attribute(self):
        """Endpoint units of the forward cone of every logic cell."""
        netlist = self.netlist
        ends = {}
        following = {}
        for instance, kind in self.kind.items():
            if kind != 'logic':
                continue
            labels = set()
            logic = []
            for net in netlist.fanout[instance]:
                if net in netlist.outputs:
                    labels.add('ports')
                for load, pin in netlist.loads[net]:
                    label = self.endpoint(load, pin)
                    if label is None:
                        logic.append(load)
                    else:
                        labels.add(label)
            ends[instance] = labels
            following[instance] = logic

        shared = {}
        cone = {}
        self.loops = 0
        for start in ends:
            stack = [start]
            open_nodes = set()
            while stack:
                node = stack[-1]
                if node in cone:
                    stack.pop()
                    continue
                if node not in open_nodes:
                    open_nodes.add(node)
                    stack.extend(load for load in following[node] if load not in cone and load not in open_nodes)
                    continue
                labels = set(ends[node])
                for load in following[node]:
                    if load in cone:
                        labels |= cone[load]
                    else:
                        self.loops += 1
                labels = frozenset(labels)
                cone[node] = shared.setdefault(labels, labels)
                open_nodes.discard(node)
                stack.pop()
        self.cone = cone

        self.logic_group = {}
        for instance, labels in cone.items():
            functional = labels - {'scan'}
            if not labels:
                group = 'no load'
            elif not functional:
                group = 'scan'
            elif len(functional) == 1:
                group = next(iter(functional))
            else:
                group = 'shared'
            self.logic_group[instance] = group

    def group_of(self, instance):
        kind = self.kind[instance]
        if kind == 'register':
            return f'registers, {unit_of(instance)}'
        if kind == 'logic':
            return f'logic, {self.logic_group[instance]}'
        return {'macro': 'memory views', 'gate': 'clock gates', 'clock': 'clock buffers',
                'physical': 'fill and tap cells'}[kind]

    def clock_pin_w(self, instance):
        cell = self.rows[instance][0]
        pin, energy_pj = self.clock_energy[cell]
        name = f'{instance}.{pin}'
        if name not in self.activity:
            fail(f'no activity for the clock pin {name}')
        return self.activity[name][0] * energy_pj * 1e-12

    def table(self):
        sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        macros = defaultdict(int)
        for instance, (cell, internal, switching, leakage, total) in self.rows.items():
            group = self.group_of(instance)
            if group == 'memory views':
                macros[cell] += 1
                clock = self.clock_pin_w(instance)
                if clock > internal * 1.001:
                    fail(f'clock pin power {clock:.3e} W of {instance} exceeds its internal power')
                entry = sums['memory views, clock pin']
                entry[0] += 1
                entry[1] += clock * 1e3
                entry[4] += clock * 1e3
                internal -= clock
                total -= clock
                group = 'memory views, other pins'
            entry = sums[group]
            entry[0] += 1
            for index, value in enumerate((internal, switching, leakage, total), 1):
                entry[index] += value * 1e3

        stated = sum(count * self.stated_mw[cell] for cell, count in macros.items())
        label = ', '.join(f'{count} x {cell}' for cell, count in sorted(macros.items()))
        order = (['memories, stated power', 'memory views, clock pin', 'memory views, other pins']
                 + [f'registers, {unit}' for unit in UNITS]
                 + [f'logic, {unit}' for unit in UNITS + ('memories', 'ports', 'scan', 'shared', 'no load')]
                 + ['clock buffers', 'clock gates', 'fill and tap cells'])
        order += sorted(group for group in sums if group not in order)
        table = [('memories, stated power', sum(macros.values()), None, None, None, stated)]
        for group in order[1:]:
            if group in sums:
                table.append((group, *sums[group]))
        totals = [sum(row[index] or 0 for row in table) for index in range(2, 6)]
        table.append(('total', len(self.rows), *totals))
        return table, label


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

HEADER = ('group', 'cells', 'internal_mw', 'switching_mw', 'leakage_mw', 'total_mw')


def cells_text(row):
    return [row[0], str(row[1])] + ['' if value is None else f'{value:.3f}' for value in row[2:]]


def write_rst(path, design, table, label):
    text = [cells_text(row) for row in table]
    titles = ['Group', 'Cells', 'Internal (mW)', 'Switching (mW)', 'Leakage (mW)', 'Total (mW)']
    widths = [max(len(titles[index]), *(len(row[index]) for row in text)) for index in range(6)]
    rule = '  '.join('=' * width for width in widths)

    def line(fields):
        return '  '.join(field.ljust(widths[0]) if index == 0 else field.rjust(widths[index])
                         for index, field in enumerate(fields)).rstrip()

    lines = [f'The table gives the power of {design.name} on the workload at TT, {design.period_ns * 1e3:.0f} ps, '
             f'by group. The stated memory power is that of the limits file for {label}.', '',
             rule, line(titles), rule]
    lines += [line(fields) for fields in text]
    lines.append(rule)
    path.write_text('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser(
        description='Power of a sign-off run by group, in mW, from its power report and final netlist. '
                    + METHOD)
    parser.add_argument('--signoff', required=True, help='sign-off folder')
    parser.add_argument('--config', required=True, help='sign-off configuration or limits file')
    parser.add_argument('--lef', action='append', required=True, help='cell and macro LEF, repeated')
    parser.add_argument('--out', required=True, help='output folder')
    arguments = parser.parse_args()

    design = Design(arguments.signoff, arguments.config, arguments.lef)
    table, label = design.table()
    total = table[-1][5]

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / f'{design.name}.tsv', 'w') as tsv:
        tsv.write('\t'.join(HEADER) + '\n')
        for row in table:
            tsv.write('\t'.join(cells_text(row)) + '\n')
    write_rst(out / f'{design.name}.rst', design, table, label)

    text = [list(HEADER)] + [cells_text(row) for row in table]
    widths = [max(len(row[index]) for row in text) for index in range(6)]
    for row in text:
        print('  '.join(field.ljust(widths[0]) if index == 0 else field.rjust(widths[index])
                        for index, field in enumerate(row)))
    print(f'stated memory power: {label}, from {design.limits}')
    print(f'leakage total: {table[-1][4]:.3f} mW')
    if design.off_tree:
        print(f'note: {len(design.off_tree)} logic cells load a clock net and are counted as logic')
    if design.loops:
        print(f'note: {design.loops} edges close combinational loops and were left out of the cones')

    difference = total - design.power_mw
    verdict = 'PASS' if abs(difference) <= TOLERANCE_MW else 'FAIL'
    print(f'power-groups: {verdict}, total {total:.4f} mW, report {design.power_mw:.4f} mW, '
          f'difference {difference:+.4f} mW (at most {TOLERANCE_MW} mW)')
    print(f'tables: {out / design.name}.tsv, {out / design.name}.rst')
    return 0 if verdict == 'PASS' else 1


if __name__ == '__main__':
    sys.exit(main())
