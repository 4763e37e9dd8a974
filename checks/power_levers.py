#!/usr/bin/env python3
# ============================================================================
# power_levers.py  Savings of four clock-gating changes, from sign-off power
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from power_groups import Design, fail

SOURCE_STAGE = re.compile(r'u_cost\.g_source\[(\d+)\]\.g_stage\[(\d+)\]\.word\[\d+\]')
RING_STAGES = range(1, 7)
RING_ENTRIES = 6
SELECT_CELLS = {'AO222': 2, 'OR2': 1}
OUTPUT_ENTRIES = 8
DECIDE_REGISTERS = {
    r'u_decide\.g_candidate\[\d+\]\.cost_value\[': 0,
    r'u_decide\.g_candidate\[\d+\]\.sum_value\[': 1,
    r'u_decide\.cost_choice_3\[': 1,
    r'u_decide\.g_word\[\d+\]\.half\[': 2,
    r'u_decide\.cost_choice_4\[': 2,
}


def mw(watts):
    return watts * 1e3


class Levers:

    def __init__(self, design):
        self.design = design
        self.rows = design.rows
        self.netlist = design.netlist
        self.counted = []
        self.icg_mean_w = self.mean(name for name, kind in design.kind.items() if kind == 'gate')

    def mean(self, names):
        powers = [self.rows[name][4] for name in names]
        if not powers:
            fail('no cell to take a mean power from')
        return sum(powers) / len(powers)

    def registers(self, pattern):
        found = sorted(name for name, kind in self.design.kind.items()
                       if kind == 'register' and re.match(pattern, name))
        if not found:
            fail(f'no register matches {pattern}')
        return found

    def output_pin(self, instance):
        for pin in ('QN', 'Q'):
            if f'{instance}.{pin}' in self.design.activity:
                return self.design.activity[f'{instance}.{pin}'], pin
        fail(f'no activity for the output of {instance}')

    def toggle_share(self, instance):
        """Share of cycles in which a register toggles."""
        (transitions, _), _ = self.output_pin(instance)
        return transitions / self.design.clock_frequency

    def high_share(self, instance):
        (_, probability), pin = self.output_pin(instance)
        return 1 - probability if pin == 'QN' else probability

    def count(self, lever, term, names, watts_of):
        total = 0.0
        for name in names:
            watts = watts_of(name)
            self.counted.append((lever, term, name, self.rows[name][0], mw(watts)))
            total += watts
        return mw(total)

    # ------------------------------------------------------------------------
    # Clock network behind a set of sinks
    # ------------------------------------------------------------------------

    def exclusive_clock_cells(self, sinks):
        """Clock buffers and gates whose every sink lies in the set."""
        design = self.design
        netlist = self.netlist
        sinks = set(sinks)
        below = {}

        def reached(cell):
            if cell in below:
                return below[cell]
            found = set()
            pending = list(netlist.fanout[cell])
            while pending:
                net = pending.pop()
                for load, pin in netlist.loads[net]:
                    kind = design.kind[load]
                    if kind == 'clock' or (kind == 'gate' and pin == 'CLK'):
                        found |= reached(load)
                    elif kind in ('register', 'macro', 'gate'):
                        found.add(load)
            below[cell] = frozenset(found)
            return below[cell]

        buffers = []
        gates = []
        for cell, kind in design.kind.items():
            if kind in ('clock', 'gate'):
                found = reached(cell)
                if found and found <= sinks:
                    (buffers if kind == 'clock' else gates).append(cell)
        return sorted(buffers), sorted(gates)

    def clock_terms(self, lever, sinks, idle):
        """Saving of the buffers and gate outputs that serve only these sinks."""
        buffers, gates = self.exclusive_clock_cells(sinks)
        buffer_mw = self.count(lever, 'clock buffers', buffers,
                               lambda name: (self.rows[name][1] + self.rows[name][2]) * idle)
        gate_mw = self.count(lever, 'gate outputs', gates, lambda name: self.rows[name][2] * idle)
        return buffer_mw, gate_mw, len(buffers), len(gates)

    # ------------------------------------------------------------------------
    # Levers
    # ------------------------------------------------------------------------

    def memory_gates(self):
        lines = []
        total = 0.0
        for macro in sorted(name for name, kind in self.design.kind.items() if kind == 'macro'):
            enable = f'{macro}.ce_in'
            if enable not in self.design.activity:
                fail(f'no activity for {enable}')
            duty = self.design.activity[enable][1]
            clock_w = self.design.clock_pin_w(macro)
            pin_mw = self.count('a', 'memory clock pin', [macro], lambda name: clock_w * (1 - duty))
            buffer_mw, _, buffers, _ = self.clock_terms('a', [macro], 1 - duty)
            saving = pin_mw + buffer_mw - mw(self.icg_mean_w)
            total += saving
            lines.append(f'  {macro:22} ce duty {duty:.3f}, clock pin {mw(clock_w):.3f} mW, '
                         f'pin saving {pin_mw:.3f}, {buffers} tap buffers {buffer_mw:.3f}, '
                         f'gate -{mw(self.icg_mean_w):.4f}: {saving:.3f} mW')
        return total, lines

    def source_ring(self):
        stages = defaultdict(list)
        for name, kind in self.design.kind.items():
            match = SOURCE_STAGE.match(name)
            if kind == 'register' and match:
                stages[int(match.group(2))].append(name)
        if sorted(stages) != list(range(1, 10)):
            fail(f'source delay line stages {sorted(stages)}, not 1 to 9')
        ring = [name for stage in RING_STAGES for name in stages[stage]]
        idle = 1 - 1 / RING_ENTRIES
        word_bits = len(stages[1])
        register_mw = self.count('b', 'stage 1 to 6 registers', ring, lambda name: self.rows[name][4] * idle)
        buffer_mw, gate_mw, buffers, gates = self.clock_terms('b', ring, idle)

        select_w = 0.0
        for family, per_bit in SELECT_CELLS.items():
            cells = [name for name, row in self.rows.items()
                     if self.design.kind[name] == 'logic' and row[0].startswith(family + 'x')]
            select_w += per_bit * self.mean(cells)
        select_mw = mw(select_w * word_bits)
        kept = [name for stage in (7, 8, 9) for name in stages[stage]]
        pointer_mw = mw(RING_ENTRIES * self.mean(kept))

        brief = register_mw - select_mw - pointer_mw
        total = brief + buffer_mw + gate_mw
        lines = [f'  {len(ring)} registers u_cost.g_source[k].g_stage[1..6].word[*], '
                 f'{len(ring) // len(RING_STAGES)} a stage: {register_mw / idle:.3f} mW, saving x 5/6 {register_mw:.3f} mW',
                 f'  6:1 select into stage 7, {word_bits} bits x (2 AO222 + OR2) at the design mean: -{select_mw:.3f} mW',
                 f'  {RING_ENTRIES} pointer registers at the mean of stages 7 to 9: -{pointer_mw:.3f} mW',
                 f'  registers, select and pointer: {brief:.3f} mW',
                 f'  {buffers} clock buffers and {gates} gate outputs serving only stages 1 to 6, x 5/6: '
                 f'{buffer_mw + gate_mw:.3f} mW']
        return total, lines

    def output_gates(self):
        storage = self.registers(r'u_stream_out\.storage\[')
        skid = self.registers(r'u_stream_out\.skid_word\[')
        push = self.toggle_share(self.registers(r'u_stream_out\.write_pointer\[0\]')[0])
        pop = self.toggle_share(self.registers(r'u_stream_out\.read_pointer\[0\]')[0])
        entry_idle = 1 - push / OUTPUT_ENTRIES
        skid_idle = 1 - pop

        storage_mw = self.count('c', 'storage registers', storage, lambda name: self.rows[name][4] * entry_idle)
        skid_mw = self.count('c', 'skid registers', skid, lambda name: self.rows[name][4] * skid_idle)
        buffer_mw, gate_mw, buffers, _ = self.clock_terms('c', storage + skid, entry_idle)

        # The load enable of each storage bit is a mux on D that only that
        # register reads, and a clock gate makes it redundant.
        muxes = []
        netlist = self.netlist
        for name in storage:
            for net in netlist.fanin[name]:
                driver, _ = netlist.driver.get(net, (None, None))
                if driver and self.design.kind[driver] == 'logic' and len(netlist.loads[net]) == 1 \
                        and any(load == (name, 'D') for load in netlist.loads[net]):
                    muxes.append(driver)
        mux_mw = self.count('c', 'enable muxes', muxes, lambda name: self.rows[name][4])

        gates = OUTPUT_ENTRIES + 1
        gate_cost = mw(gates * self.icg_mean_w)
        total = storage_mw + skid_mw + buffer_mw + mux_mw - gate_cost
        lines = [f'  push share {push:.4f} (u_stream_out.write_pointer[0] toggles), '
                 f'pop share {pop:.4f} (read_pointer[0])',
                 f'  {len(storage)} storage registers: {storage_mw / entry_idle:.3f} mW, '
                 f'each entry clocked in {push / OUTPUT_ENTRIES:.4f} of cycles: {storage_mw:.3f} mW',
                 f'  {len(skid)} skid registers: {skid_mw / skid_idle:.3f} mW, loaded on a pop only: {skid_mw:.3f} mW',
                 f'  {buffers} leaf clock buffers serving only these registers: {buffer_mw:.3f} mW',
                 f'  {len(muxes)} enable muxes on D that the gates replace: {mux_mw:.3f} mW',
                 f'  {gates} clock gates at the design mean: -{gate_cost:.3f} mW']
        return total, lines

    def decision_gates(self):
        design = self.design
        stages = {}
        for name in self.registers(r'u_seq\.decision_stage\['):
            stages[int(re.search(r'decision_stage\[(\d+)\]', name).group(1))] = self.high_share(name)
        gated = {}
        for pattern, stage in DECIDE_REGISTERS.items():
            for name in self.registers(pattern):
                gated[name] = 1 - stages[stage]
        register_mw = self.count('d', 'decision registers', sorted(gated),
                                 lambda name: self.rows[name][4] * gated[name])
        idle = sum(gated.values()) / len(gated)
        buffer_mw, gate_mw, buffers, gates = self.clock_terms('d', gated, idle)

        # Logic of u_decide that only the gated registers feed goes quiet with
        # them, while the rest keeps toggling with its inputs from u_cost and
        # the lanes unless those are isolated.
        feeds = self.sources([name for name, group in design.logic_group.items() if group == 'u_decide'], gated)
        quiet = sorted(name for name, labels in feeds.items() if labels <= {'gated'})
        other = sorted(name for name in feeds if name not in quiet)
        quiet_mw = self.count('d', 'logic fed by gated registers', quiet,
                              lambda name: (self.rows[name][1] + self.rows[name][2]) * idle)
        other_mw = mw(sum((self.rows[name][1] + self.rows[name][2]) * idle for name in other))

        total = register_mw + buffer_mw + gate_mw + quiet_mw
        shares = ', '.join(f'decision_{stage + 1} {share:.4f}' for stage, share in sorted(stages.items()))
        lines = [f'  decision shares from u_seq.decision_stage: {shares}',
                 f'  {len(gated)} registers cost_value, sum_value, half, cost_choice_3/4: '
                 f'{mw(sum(self.rows[name][4] for name in gated)):.3f} mW, saving {register_mw:.3f} mW',
                 f'  {buffers} clock buffers and {gates} gate outputs serving only them: {buffer_mw + gate_mw:.3f} mW',
                 f'  {len(quiet)} of {len(feeds)} logic cells of u_decide fed only by them: {quiet_mw:.3f} mW',
                 f'  not counted: the other {len(other)} logic cells of u_decide, at most {other_mw:.3f} mW '
                 f'with their inputs isolated']
        return total, lines

    def sources(self, cells, gated):
        """Labels of the start points of the input cone of each cell."""
        design = self.design
        netlist = self.netlist
        memo = {}
        for start in cells:
            stack = [start]
            open_nodes = set()
            while stack:
                node = stack[-1]
                if node in memo:
                    stack.pop()
                    continue
                drivers = [netlist.driver.get(net, (None, None))[0] for net in netlist.fanin[node]]
                if node not in open_nodes:
                    open_nodes.add(node)
                    stack.extend(driver for driver in drivers
                                 if driver and design.kind[driver] == 'logic'
                                 and driver not in memo and driver not in open_nodes)
                    continue
                labels = set()
                for driver in drivers:
                    if driver is None:
                        labels.add('other')
                    elif design.kind[driver] == 'logic':
                        labels |= memo.get(driver, set())
                    else:
                        labels.add('gated' if driver in gated else 'other')
                memo[node] = frozenset(labels)
                open_nodes.discard(node)
                stack.pop()
        return {cell: memo[cell] for cell in cells}


def main():
    parser = argparse.ArgumentParser(
        description='Savings of four clock-gating changes, each estimated from the sign-off power of the '
                    'instances that it touches before the change is made.')
    parser.add_argument('--signoff', required=True, help='sign-off folder')
    parser.add_argument('--config', required=True, help='sign-off configuration or limits file')
    parser.add_argument('--lef', action='append', required=True, help='cell and macro LEF, repeated')
    parser.add_argument('--out', required=True, help='output folder')
    arguments = parser.parse_args()

    design = Design(arguments.signoff, arguments.config, arguments.lef)
    levers = Levers(design)
    print(f'{design.name}: {design.power_mw:.3f} mW, clock {design.clock_frequency / 1e6:.1f} MHz, '
          f'mean clock gate {mw(levers.icg_mean_w) * 1e3:.2f} uW')

    results = []
    for key, title, method in (
            ('a', 'memory clock gates', levers.memory_gates),
            ('b', 'source delay line as a ring of six', levers.source_ring),
            ('c', 'output buffer gated by entry', levers.output_gates),
            ('d', 'decision registers gated to decision slots', levers.decision_gates)):
        saving, lines = method()
        results.append((key, title, saving))
        print(f'\n{key}. {title}: {saving:.3f} mW')
        print('\n'.join(lines))

    total = sum(saving for _, _, saving in results)
    print(f'\nall four: {total:.3f} mW, {design.power_mw:.3f} -> {design.power_mw - total:.3f} mW')

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / f'{design.name}_levers.tsv', 'w') as tsv:
        tsv.write('lever\tterm\tinstance\tcell\tsaving_mw\n')
        for lever, term, name, cell, saving in levers.counted:
            tsv.write(f'{lever}\t{term}\t{name}\t{cell}\t{saving:.6f}\n')
    print(f'instances counted: {out / design.name}_levers.tsv')
    return 0


if __name__ == '__main__':
    sys.exit(main())
