#!/usr/bin/env python3
# ============================================================================
# patch_netlist.py  Patch cones between two synthesized netlists
# ============================================================================
"""Finds the registers whose fan-in changed between two netlists of one
synthesis script and writes the gates of their new cones as an edit of the
routed database.

Usage: patch_netlist.py --old OLD.v --new NEW.v --lef LEF ... --tcl EDIT.tcl
                        --report REPORT.txt [--buffered-leaf PATTERN ...]
"""

import argparse
import fnmatch
import gzip
import hashlib
import random
import re
import sys

SEQUENTIAL = ('DFF', 'SDF', 'ICG', 'fakeram')
CONSTANT   = {'TIELOx1_ASAP7_75t_R': 0, 'TIELOx1_ASAP7_75t_L': 0, 'TIELOx1_ASAP7_75t_SL': 0,
              'TIEHIx1_ASAP7_75t_R': 1, 'TIEHIx1_ASAP7_75t_L': 1, 'TIEHIx1_ASAP7_75t_SL': 1}


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

def read_lefs(paths):
    """Pin directions and areas of every macro in the LEF files."""
    outputs = {}
    areas = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
                outputs[macro] = set()
            elif macro and words[0] == 'SIZE':
                areas[macro] = float(words[1]) * float(words[3])
            elif macro and words[0] == 'PIN':
                pin = words[1]
            elif macro and pin and words[0] == 'DIRECTION' and words[1] == 'OUTPUT':
                outputs[macro].add(pin)
            elif macro and words[0] == 'END' and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs, areas


def read_netlist(path):
    """Ports, instances and their connections of a flat structural netlist."""
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    ports = {}
    for direction, width, names in re.findall(r'^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);', text, re.M):
        for name in names.split(','):
            name = name.strip()
            if width:
                high, low = [int(v) for v in width[1:-1].split(':')]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f'{name}[{bit}]'] = direction
            else:
                ports[name] = direction
    assigns = {}
    for left, right in re.findall(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', text, re.M):
        assigns[clean(left)] = clean(right)
    instances = {}
    pattern = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*?)\);',
                         re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', body):
            if net.startswith('{'):
                bits = [clean(bit) for bit in net.strip('{} ').split(',')]
                for index, bit in enumerate(reversed(bits)):
                    pins[f'{pin}[{index}]'] = bit
            elif net:
                pins[pin] = clean(net)
        instances[clean(name)] = (master, pins)
    return ports, assigns, instances


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name


# ----------------------------------------------------------------------------
# Cone values
# ----------------------------------------------------------------------------

# Random patterns applied at once, one bit each
PATTERNS = 1024
MASK     = (1 << PATTERNS) - 1


def read_functions(paths):
    """Output functions of every cell in the Liberty files, as Python
    expressions on pattern words."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = None
        pin = None
        with opener(path, 'rt') as lines:
            for line in lines:
                found = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    functions.setdefault(cell, {})
                    continue
                found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    text = found.group(1)
                    text = text.replace('!', '~').replace('*', '&').replace('+', '|')
                    functions[cell][pin] = compile(text, f'{cell}/{pin}', 'eval')
    return functions


def pattern(key):
    """A random word that depends only on the leaf's name."""
    seed = hashlib.sha256(repr(key).encode()).digest()
    generator = random.Random(seed)
    return generator.getrandbits(PATTERNS)


class Netlist:
    def __init__(self, path, outputs, functions):
        self.ports, self.assigns, self.instances = read_netlist(path)
        self.outputs = outputs
        self.functions = functions
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in outputs.get(master, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.memo = {}

    def sequential(self, name):
        return self.instances[name][0].startswith(SEQUENTIAL)

    def resolve(self, net):
        while net in self.assigns:
            net = self.assigns[net]
        return net

    def value(self, net):
        """The net's values under the random patterns of the registers,
        ports and macro outputs of its fan-in cone. Gate names do not enter
        them, so two syntheses of one function give the same word."""
        net = self.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                if key[0] == 'constant':
                    self.memo[current] = MASK if key[1] else 0
                else:
                    self.memo[current] = pattern(key)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            inputs = {p: self.resolve(n) for p, n in pins.items() if p not in self.outputs[master]}
            missing = [n for n in inputs.values() if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            words = {p: self.memo[n] for p, n in inputs.items()}
            self.memo[current] = eval(self.functions[master][pin], {}, words) & MASK
            stack.pop()
        return self.memo[net]

    def support(self, net):
        """Leaves of the net's fan-in cone."""
        if not hasattr(self, 'supports'):
            self.supports = {}
        net = self.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                self.supports[current] = frozenset() if key[0] == 'constant' else frozenset([key])
                stack.pop()
                continue
            name, _ = self.driver[current]
            master, pins = self.instances[name]
            inputs = [self.resolve(n) for p, n in pins.items() if p not in self.outputs[master]]
            missing = [n for n in inputs if n not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            self.supports[current] = frozenset().union(*[self.supports[n] for n in inputs])
            stack.pop()
        return self.supports[net]

    def exhaustive(self, net, leaves):
        """The net's values under every combination of the given leaves."""
        size = 1 << len(leaves)
        mask = (1 << size) - 1
        words = {}
        for index, leaf in enumerate(leaves):
            block = (1 << (1 << index)) - 1
            period = 1 << (index + 1)
            word = 0
            for start in range(1 << index, size, period):
                word |= block << start
            words[leaf] = word
        values = {}
        stack = [self.resolve(net)]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                if key[0] == 'constant':
                    values[current] = mask if key[1] else 0
                else:
                    values[current] = words[key]
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            inputs = {p: self.resolve(n) for p, n in pins.items() if p not in self.outputs[master]}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            values[current] = eval(self.functions[master][pin], {}, {p: values[n] for p, n in inputs.items()}) & mask
            stack.pop()
        return values[self.resolve(net)]

    def leaf_key(self, net):
        if net in ("1'b0", "1'h0"):
            return ('constant', 0)
        if net in ("1'b1", "1'h1"):
            return ('constant', 1)
        if net in self.ports and self.ports[net] == 'input':
            return ('port', net)
        if net not in self.driver:
            return ('undriven', net)
        name, pin = self.driver[net]
        master = self.instances[name][0]
        if master in CONSTANT:
            return ('constant', CONSTANT[master])
        if self.sequential(name):
            return ('leaf', name, pin)
        return None

    def cone(self, net, gates):
        """Gates of a net's fan-in cone, added to the set gates."""
        stack = [self.resolve(net)]
        while stack:
            current = stack.pop()
            if self.leaf_key(current) is not None:
                continue
            name, _ = self.driver[current]
            if name in gates:
                continue
            gates.add(name)
            master, pins = self.instances[name]
            for pin, input_net in pins.items():
                if pin not in self.outputs[master]:
                    stack.append(self.resolve(input_net))


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def sinks(netlist):
    """Every input pin of a register, clock gate or macro, and every output port."""
    found = {}
    for name, (master, pins) in netlist.instances.items():
        if not netlist.sequential(name):
            continue
        for pin, net in pins.items():
            if pin not in netlist.outputs[master]:
                found[(name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == 'output':
            found[('port', port)] = port
    return found


# Cones of up to this many leaves are compared over every input combination.
EXHAUSTIVE_LEAVES = 18


def differs(old, old_net, new, new_net):
    """Whether a sink's function changed: by random patterns, by a new
    register in its cone, and for small cones by every combination."""
    if new.value(new_net) != old.value(old_net):
        return True
    old_support = old.support(old_net)
    new_support = new.support(new_net)
    if any(leaf[0] == 'leaf' and leaf[1] not in old.instances for leaf in new_support):
        return True
    leaves = sorted(old_support | new_support)
    if len(leaves) > EXHAUSTIVE_LEAVES:
        return False
    return new.exhaustive(new_net, leaves) != old.exhaustive(old_net, leaves)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--buffered-leaf', action='append', default=[])
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    outputs, areas = read_lefs(args.lef)
    functions = read_functions(args.lib)
    old = Netlist(args.old, outputs, functions)
    new = Netlist(args.new, outputs, functions)

    old_sinks = sinks(old)
    new_sinks = sinks(new)
    gone = sorted(set(old_sinks) - set(new_sinks))
    added = sorted(set(new_sinks) - set(old_sinks))
    changed = sorted(key for key in set(new_sinks) & set(old_sinks)
                     if differs(old, old_sinks[key], new, new_sinks[key]))

    new_registers = sorted({name for name, _ in added if name != 'port'} - set(old.instances))
    if gone:
        raise SystemExit(f'patch_netlist: {len(gone)} sinks of the old netlist are gone, such as {gone[0]}')

    gates = set()
    for key in added + changed:
        new.cone(new_sinks[key], gates)

    # Nets of the patch: outputs of its gates and new registers
    patch_cells = sorted(gates) + new_registers
    cell_area = sum(areas[new.instances[name][0]] for name in patch_cells)

    write_report(args.report, new, changed, added, new_registers, gates, cell_area)
    write_tcl(args.tcl, new, changed, added, new_registers, gates, args.buffered_leaf)


def write_report(path, new, changed, added, new_registers, gates, cell_area):
    with open(path, 'w') as out:
        out.write(f'{"new_registers":24s} {len(new_registers)}\n')
        out.write(f'{"changed_sinks":24s} {len(changed)}\n')
        out.write(f'{"new_sinks":24s} {len(added)}\n')
        out.write(f'{"patch_gates":24s} {len(gates)}\n')
        out.write(f'{"patch_cells":24s} {len(gates) + len(new_registers)}\n')
        out.write(f'{"patch_area_um2":24s} {cell_area:.3f}\n')
        for name, pin in changed:
            out.write(f'changed {name} {pin}\n')
        for name in new_registers:
            out.write(f'register {name} {new.instances[name][0]}\n')
        masters = {}
        for name in gates:
            masters[new.instances[name][0]] = masters.get(new.instances[name][0], 0) + 1
        for master in sorted(masters):
            out.write(f'master {master} {masters[master]}\n')


def tcl_name(name):
    return '{' + name + '}'


def write_tcl(path, new, changed, added, new_registers, gates, buffered):
    """The edit as calls of procedures that the ECO stage defines."""
    nets = {}
    lines = []
    for name in sorted(gates) + new_registers:
        master, pins = new.instances[name]
        lines.append(f'patch_cell {tcl_name("patch_" + name if name in gates else name)} {master}')
    for name in sorted(gates) + new_registers:
        master, pins = new.instances[name]
        cell = 'patch_' + name if name in gates else name
        for pin, net in sorted(pins.items()):
            net = new.resolve(net)
            if name in new_registers and pin not in new.outputs[master] and pin == 'CLK':
                lines.append(f'patch_clock {tcl_name(cell)} {pin} {tcl_name(leaf_name(new, net))}')
                continue
            lines.append(f'patch_connect {tcl_name(cell)} {pin} {net_reference(new, net, gates, buffered, new_registers)}')
    for name, pin in changed:
        if name == 'port':
            raise SystemExit(f'patch_netlist: output port {pin} changed, which the ECO does not handle')
        net = new.resolve(new.instances[name][1][pin])
        if pin == 'CLK':
            raise SystemExit(f'patch_netlist: clock of {name} changed')
        lines.append(f'patch_reconnect {tcl_name(name)} {pin} {net_reference(new, net, gates, buffered, new_registers)}')
    with open(path, 'w') as out:
        out.write('# Generated by flow/patch_netlist.py from the two synthesized netlists\n')
        out.write('\n'.join(lines) + '\n')


def leaf_name(netlist, net):
    """The register, port or gate output that drives a clock net."""
    key = netlist.leaf_key(net)
    if key is None:
        name, pin = netlist.driver[net]
        return f'{name}/{pin}'
    if key[0] == 'port':
        return key[1]
    return f'{key[1]}/{key[2]}'


def net_reference(netlist, net, gates, buffered, new_registers):
    key = netlist.leaf_key(net)
    if key is not None and key[0] == 'leaf' and key[1] in new_registers:
        return f'[patch_net {tcl_name(net)}]'
    if key is None:
        name, pin = netlist.driver[net]
        if name not in gates:
            raise SystemExit(f'patch_netlist: {net} is driven by {name} outside the patch')
        return f'[patch_net {tcl_name(net)}]'
    kind = key[0]
    if kind == 'constant':
        return f'[patch_constant {key[1]}]'
    if kind == 'port':
        return f'[patch_port {tcl_name(key[1])}]'
    if kind == 'leaf':
        through = 1 if any(fnmatch.fnmatchcase(key[1], pattern) for pattern in buffered) else 0
        return f'[patch_leaf {tcl_name(key[1])} {key[2]} {through}]'
    raise SystemExit(f'patch_netlist: {net} is undriven')


if __name__ == '__main__':
    main()
