#!/usr/bin/env python3
"""Functional ECO patch from the patched top's netlist onto the frozen final layout.

Reads three flat connectivity dumps (scripts/eco_dump.tcl): the frozen final
database, the frozen synthesised netlist and the patched synthesised netlist.
Registers, clock gates, macros and ports are matched by name and cut the
logic into cones. Endpoints whose next-state function differs are found by
random simulation and settled by a Yosys proof; their cones are copied from
the patched netlist, reusing every net of the final layout that computes the
same function, and the gates left without loads are swept. Writes the edits
as Tcl for flow/scripts/eco_patch.tcl, a report and the proofs' logs.
"""

import argparse
import gzip
import glob
import os
import random
import re
import subprocess
import sys
from collections import Counter, defaultdict

SUFFIX = re.compile(r'x[0-9p]+f?_ASAP7_75t_[A-Z]+$')
SEQUENTIAL = ('DFF', 'SDF', 'ICG', 'DHL', 'DLL', 'ASYNC')
BUFFERS = ('BUF', 'HB1', 'HB2', 'HB3', 'HB4')
INVERTERS = ('INV', 'CKINVDC')
CONTROL_PINS = ('CLK', 'SI', 'SE')
PATTERNS = 4096


def base_of(master):
    if '_ASAP7_75t_' not in master:
        return 'MACRO'
    return SUFFIX.sub('', master)


def liberty_functions():
    result = {}
    folder = os.path.join(os.environ['FLOW_HOME'], 'platforms/asap7/lib/NLDM')
    paths = sorted(glob.glob(os.path.join(folder, 'asap7sc7p5t_*_RVT_TT_nldm_*.lib*')))
    if not paths:
        sys.exit('FAIL no Liberty files under %s' % folder)
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        with opener(path, 'rt') as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if match and cell and pin:
                    result.setdefault(base_of(cell), {})[pin] = match.group(1)
    return result


class Netlist:
    def __init__(self, path, functions):
        self.functions = functions
        self.master = {}
        self.pins = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = {}
        inst = None
        with open(path) as handle:
            for line in handle:
                kind, name, direction, *rest = line.split()
                if kind == 'I':
                    inst = name
                    self.master[inst] = direction
                elif kind == 'P':
                    net = rest[0]
                    self.pins[inst][name] = (direction, net)
                    if direction == 'OUTPUT':
                        self.driver[net] = (inst, name)
                    else:
                        self.loads[net].append((inst, name))
                elif kind == 'B':
                    net = rest[0]
                    self.ports[name] = (direction, net)
                    if direction == 'INPUT':
                        self.driver[net] = ('<port>', name)
                    else:
                        self.loads[net].append(('<port>', name))
        self.base = {inst: base_of(master) for inst, master in self.master.items()}
        self.structure_memo = {}
        self.value_memo = {}

    def kind(self, inst):
        base = self.base[inst]
        if base == 'MACRO' or base.startswith(SEQUENTIAL):
            return 'leaf'
        if base in ('TIEHI', 'TIELO'):
            return base
        if base.startswith(BUFFERS):
            return 'buffer'
        if base in INVERTERS:
            return 'inverter'
        return 'gate'

    def inputs(self, inst):
        return {pin: net for pin, (direction, net) in self.pins[inst].items() if direction != 'OUTPUT'}

    def leaf_key(self, net):
        """The name that cuts the logic at this net, or None inside the logic."""
        drv = self.driver.get(net)
        if drv is None:
            return ('undriven', net)
        inst, pin = drv
        if inst == '<port>':
            return ('port', pin)
        if self.kind(inst) == 'leaf':
            return ('leaf', inst, pin)
        return None

    def endpoints(self):
        for inst, pins in self.pins.items():
            if self.kind(inst) != 'leaf':
                continue
            for pin, (direction, net) in pins.items():
                if direction != 'OUTPUT' and pin not in CONTROL_PINS:
                    yield (inst, pin), net
        for name, (direction, net) in self.ports.items():
            if direction == 'OUTPUT':
                yield ('<port>', name), net

    def walk(self, net, memo, leaf, tie, combine):
        """Value of a net from its leaves up, without recursion."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                memo[current] = leaf(key)
                stack.pop()
                continue
            inst, pin = self.driver[current]
            kind = self.kind(inst)
            if kind in ('TIEHI', 'TIELO'):
                memo[current] = tie(kind == 'TIEHI')
                stack.pop()
                continue
            inputs = self.inputs(inst)
            pending = [n for n in inputs.values() if n not in memo]
            if pending:
                stack.extend(pending)
                continue
            memo[current] = combine(inst, pin, kind, {p: memo[n] for p, n in inputs.items()})
            stack.pop()
        return memo[net]

    # structural signature, blind to buffers, inverter pairs, sizes and
    # swaps of like pins
    def structure(self, net):
        def combine(inst, pin, kind, inputs):
            if kind == 'buffer':
                return inputs['A']
            if kind == 'inverter':
                inner = inputs['A']
                return inner[1] if inner[0] == 'inv' else ('inv', inner)
            return ('gate', self.base[inst], pin, normalise(self.base[inst], inputs))
        return self.walk(net, self.structure_memo, lambda key: key, lambda high: ('const', high), combine)

    # values over the random patterns of the leaves, as one integer a net
    def value(self, net, leaves, mask):
        def combine(inst, pin, kind, inputs):
            return evaluate(self.functions, self.base[inst], pin, inputs) & mask
        return self.walk(net, self.value_memo, leaves, lambda high: mask if high else 0, combine)


def normalise(base, inputs):
    if re.match(r'^(N?AND|N?OR|XN?OR|MAJ)\d*$', base):
        return ('*', tuple(sorted(inputs.values(), key=repr)))
    if re.match(r'^(AOI?|OAI?)\d+$', base):
        groups = defaultdict(list)
        for pin, value in inputs.items():
            groups[pin[0]].append(value)
        terms = [tuple(sorted(v, key=repr)) for _, v in sorted(groups.items())]
        return ('+', tuple(sorted(terms, key=lambda t: (len(t), repr(t)))))
    return ('=', tuple(sorted(inputs.items())))


COMPILED = {}


def evaluate(functions, base, pin, values):
    key = (base, pin)
    if key not in COMPILED:
        expression = functions[base][pin].replace('!', '~').replace('*', '&').replace('+', '|')
        names = sorted(set(re.findall(r'[A-Za-z_]\w*', expression)))
        COMPILED[key] = (names, eval('lambda %s: %s' % (', '.join(names), expression)))
    names, function = COMPILED[key]
    return function(*(values[n] for n in names))


def verilog_expression(functions, base, pin, wires):
    expression = functions[base][pin].replace('!', '~').replace('*', '&').replace('+', '|')
    return re.sub(r'[A-Za-z_]\w*', lambda m: wires[m.group(0)], expression)


class Cones:
    """Verilog of the logic behind a set of nets, cut at the leaves."""

    def __init__(self, netlist, prefix, leaf_names):
        self.netlist = netlist
        self.prefix = prefix
        self.leaf_names = leaf_names
        self.wires = {}
        self.lines = []
        self.done = set()

    def wire(self, net):
        if net not in self.wires:
            self.wires[net] = '%s%d' % (self.prefix, len(self.wires))
        return self.wires[net]

    def add(self, net, extra=None):
        """extra maps a net to (base, pin, {pin: net}) for gates not in the netlist."""
        stack = [net]
        while stack:
            current = stack.pop()
            if current in self.done:
                continue
            self.done.add(current)
            if extra and current in extra:
                base, pin, inputs = extra[current]
            else:
                key = self.netlist.leaf_key(current)
                if key is not None:
                    self.lines.append('  assign %s = %s;' % (self.wire(current), self.leaf_names(key)))
                    continue
                inst, pin = self.netlist.driver[current]
                kind = self.netlist.kind(inst)
                if kind in ('TIEHI', 'TIELO'):
                    self.lines.append("  assign %s = 1'b%d;" % (self.wire(current), kind == 'TIEHI'))
                    continue
                base, inputs = self.netlist.base[inst], self.netlist.inputs(inst)
            wires = {p: self.wire(n) for p, n in inputs.items()}
            self.lines.append('  assign %s = %s;' % (
                self.wire(current), verilog_expression(self.netlist.functions, base, pin, wires)))
            stack.extend(inputs.values())


def prove(pairs, gold_cones, gate_cones, leaf_names, folder, stem):
    """Proves gold net == gate net for each pair; returns the indices not proved.

    equiv_simple proves each pair with the others taken as holding, so a
    pair proved beside one that failed may rest on it. The failed pairs are
    dropped and the rest proved again, until a round proves all that remain.
    """
    remaining = list(range(len(pairs)))
    failed = []
    for round_number in range(10):
        subset = [pairs[i] for i in remaining]
        unproved = prove_once(subset, gold_cones, gate_cones, leaf_names, folder, '%s_%d' % (stem, round_number))
        if not unproved:
            return sorted(failed)
        failed += [remaining[i] for i in unproved]
        remaining = [i for j, i in enumerate(remaining) if j not in set(unproved)]
    sys.exit('FAIL the proof %s did not settle in ten rounds' % stem)


def prove_once(pairs, gold_cones, gate_cones, leaf_names, folder, stem):
    if not pairs:
        return []
    inputs = sorted(leaf_names.values(), key=lambda s: int(s[4:]))
    ports = inputs + ['out%d' % i for i in range(len(pairs))]
    path = os.path.join(folder, stem + '.v')
    with open(path, 'w') as handle:
        for name, cones, side in (('gold', gold_cones, 0), ('gate', gate_cones, 1)):
            handle.write('module %s(%s);\n' % (name, ', '.join(ports)))
            handle.write(''.join('  input %s;\n' % i for i in inputs))
            handle.write(''.join('  output out%d;\n' % i for i in range(len(pairs))))
            if cones.wires:
                handle.write('  wire %s;\n' % ', '.join(cones.wires.values()))
            handle.write('\n'.join(cones.lines) + '\n')
            for i, pair in enumerate(pairs):
                handle.write('  assign out%d = %s;\n' % (i, cones.wires[pair[side]]))
            handle.write('endmodule\n')
    # $equiv cells on the two modules' outputs, each proved on its own cone
    script = os.path.join(folder, stem + '.ys')
    log = os.path.join(folder, stem + '.log')
    with open(script, 'w') as handle:
        handle.write('read_verilog %s\n' % path)
        handle.write('equiv_make gold gate equiv\n')
        handle.write('hierarchy -top equiv\nflatten\nopt_clean\n')
        handle.write('equiv_simple\n')
        handle.write('equiv_status\n')
    status = subprocess.run(['yosys', '-q', '-l', log, script], stdout=subprocess.DEVNULL,
                            stderr=subprocess.STDOUT)
    text = open(log).read() if os.path.exists(log) else ''
    if status.returncode != 0 or 'Executing EQUIV_STATUS pass' not in text:
        sys.exit('FAIL the proof %s did not run, see %s' % (stem, log))
    # Outputs that are one wire in a module may be paired under either name,
    # so both indices of an unproved cell are taken.
    unproved = set()
    for gold, gate in re.findall(r'Unproven \$equiv \S+ \\out(\d+)_gold \\out(\d+)_gate', text):
        unproved.add(int(gold))
        unproved.add(int(gate))
    total = re.search(r'Found (\d+) \$equiv cells in equiv:\n\s+Of those cells (\d+) are proven and (\d+) are unproven', text)
    if total is None:
        sys.exit('FAIL the proof %s printed no count, see %s' % (stem, log))
    if int(total.group(3)) and not unproved:
        sys.exit('FAIL the proof %s names none of its %s unproven cells, see %s' % (stem, total.group(3), log))
    return sorted(unproved)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--final', required=True, help='dump of the frozen final database')
    parser.add_argument('--frozen', required=True, help='dump of the frozen synthesised netlist')
    parser.add_argument('--patched', required=True, help='dump of the patched synthesised netlist')
    parser.add_argument('--work', required=True, help='folder for the proofs')
    parser.add_argument('--edits', required=True, help='Tcl edits written here')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    functions = liberty_functions()
    final = Netlist(args.final, functions)
    frozen = Netlist(args.frozen, functions)
    patched = Netlist(args.patched, functions)
    report = []

    # random patterns on the leaves, shared by both netlists
    mask = (1 << PATTERNS) - 1
    generator = random.Random(1)
    patterns = {}

    def leaf_value(key):
        if key not in patterns:
            patterns[key] = generator.getrandbits(PATTERNS)
        return patterns[key]

    leaf_names = {}

    def leaf_name(key):
        if key not in leaf_names:
            leaf_names[key] = 'leaf%d' % len(leaf_names)
        return leaf_names[key]

    # clock gates of the patched netlist matched to the frozen ones by the
    # registers that they clock; the layout's copies of a gate, one a row of
    # the clock trunk, follow it
    def gated(netlist, inst):
        net = netlist.pins[inst]['GCLK'][1]
        return set(i for i, _ in netlist.loads[net])

    frozen_gates = {inst: gated(frozen, inst) for inst, b in frozen.base.items() if b == 'ICG'}
    gate_map = {}
    for inst, base in patched.base.items():
        if base != 'ICG':
            continue
        registers = gated(patched, inst)
        best = max(frozen_gates, key=lambda g: len(frozen_gates[g] & registers))
        if not frozen_gates[best] & registers:
            sys.exit('FAIL clock gate %s of the patched netlist clocks no register of the frozen one' % inst)
        gate_map[inst] = best
    if len(set(gate_map.values())) != len(gate_map):
        sys.exit('FAIL two clock gates of the patched netlist match one frozen gate')

    def layout_endpoints(inst, pin):
        name = gate_map.get(inst, inst)
        found = [(name, pin)] if name in final.pins or name == '<port>' else []
        if patched.base.get(inst) == 'ICG':
            found += [(copy, pin) for copy in final.pins if copy.startswith(name + '_row')]
        return found

    # Endpoints that the frozen flow changed after synthesis (the scan
    # chains' outputs) are left as the layout has them.
    final_endpoints = dict(final.endpoints())
    frozen_endpoints = dict(frozen.endpoints())
    inserted = []
    changed, settled, missing = [], [], []
    for (inst, pin), net in patched.endpoints():
        targets = [t for t in layout_endpoints(inst, pin) if t in final_endpoints]
        if not targets:
            missing.append((inst, pin))
            continue
        layout_net = final_endpoints[targets[0]]
        frozen_net = frozen_endpoints.get((gate_map.get(inst, inst), pin))
        if frozen_net is None:
            missing.append((inst, pin))
            continue
        if frozen.structure(frozen_net) != final.structure(layout_net):
            inserted.append((inst, pin))
            continue
        if patched.structure(net) == final.structure(layout_net):
            continue
        if patched.value(net, leaf_value, mask) != final.value(layout_net, leaf_value, mask):
            changed.append(((inst, pin), net, targets))
        else:
            settled.append(((inst, pin), net, layout_net))
    if missing:
        for inst, pin in missing[:20]:
            report.append('FAIL endpoint %s/%s of the patched netlist is not in the layout' % (inst, pin))
        open(args.report, 'w').write('\n'.join(report) + '\n')
        sys.exit('FAIL %d endpoints of the patched netlist are not in the layout' % len(missing))

    # endpoints that differ in structure but agree on every pattern
    gold = Cones(final, 'g', leaf_name)
    gate = Cones(patched, 'p', leaf_name)
    for _, net, layout_net in settled:
        gold.add(layout_net)
        gate.add(net)
    # A difference that needs many leaves at once escapes the patterns, so
    # every such endpoint is decided by the proof: a failed proof is a change.
    unproved = prove([(layout_net, net) for _, net, layout_net in settled], gold, gate, leaf_names,
                     args.work, 'unchanged')
    by_pattern = len(changed)
    for i in unproved:
        (inst, pin), net, _ = settled[i]
        changed.append(((inst, pin), net, [t for t in layout_endpoints(inst, pin) if t in final_endpoints]))
    settled = [s for i, s in enumerate(settled) if i not in set(unproved)]
    report.append('%d endpoints changed by the frozen flow after synthesis, left as laid out: %s'
                  % (len(inserted), ' '.join('%s/%s' % e for e in inserted)))
    report.append('%d endpoints differ in structure only, proved equal' % len(settled))
    report.append('%d endpoints of changed function, %d told apart by a random pattern and %d by the proof:'
                  % (len(changed), by_pattern, len(changed) - by_pattern))
    groups = Counter()
    for (inst, pin), _, targets in changed:
        name = re.sub(r'\\?\[\d+\\?\]', '', gate_map.get(inst, inst).split('$')[0]).replace('\\', '')
        groups['%s %s (%d in the layout)' % (name, pin, len(targets))] += 1
    report += ['  %4d %s' % (n, g) for g, n in sorted(groups.items())]

    # the layout's nets by structure and by value; a gate's output is
    # preferred to a buffer's, and values that nearly never change are not
    # taken as candidates
    by_structure = {}
    by_value = {}
    for net, drv in final.driver.items():
        inst, _ = drv
        rank = 1 if inst != '<port>' and final.kind(inst) == 'buffer' else 0
        structure = final.structure(net)
        if structure not in by_structure or rank < by_structure[structure][0]:
            by_structure[structure] = (rank, net)
        value = final.value(net, leaf_value, mask)
        if bin(value).count('1') < 16 or bin(value ^ mask).count('1') < 16:
            continue
        if value not in by_value or rank < by_value[value][0]:
            by_value[value] = (rank, net)

    final_leaf_net = {}
    for net in final.driver:
        key = final.leaf_key(net)
        if key is not None:
            final_leaf_net[key] = net

    def leaf_net(key):
        if key[0] == 'leaf':
            return final_leaf_net.get(('leaf', gate_map.get(key[1], key[1]), key[2]))
        return final_leaf_net.get(key)

    # every net of the patched cones, with the layout net that has its
    # structure, or else a candidate of the same value (or its complement)
    cone = set()
    stack = [net for _, net, _ in changed]
    while stack:
        net = stack.pop()
        if net in cone:
            continue
        cone.add(net)
        if patched.leaf_key(net) is None and patched.kind(patched.driver[net][0]) not in ('TIEHI', 'TIELO'):
            stack.extend(patched.inputs(patched.driver[net][0]).values())
    exact = {}
    candidates = []
    for net in sorted(cone):
        key = patched.leaf_key(net)
        if key is not None:
            layout_net = leaf_net(key)
            if layout_net is None:
                sys.exit('FAIL leaf %s of the patched cones is not in the layout' % (key,))
            exact[net] = layout_net
            continue
        structure = patched.structure(net)
        if structure in by_structure:
            exact[net] = by_structure[structure][1]
            continue
        value = patched.value(net, leaf_value, mask)
        if value in by_value:
            candidates.append((net, by_value[value][1], False))
        elif (value ^ mask) in by_value:
            candidates.append((net, by_value[value ^ mask][1], True))

    # candidates are proved one by one
    gold = Cones(patched, 'g', leaf_name)
    gate = Cones(final, 'p', leaf_name)
    extra = {}
    pairs = []
    for net, layout_net, complement in candidates:
        gold.add(net)
        if complement:
            name = 'eco_candidate_' + layout_net
            extra[name] = ('INV', 'Y', {'A': layout_net})
            gate.add(name, extra)
            pairs.append((net, name))
        else:
            gate.add(layout_net)
            pairs.append((net, layout_net))
    failed = set(prove(pairs, gold, gate, leaf_names, args.work, 'candidates'))
    proved = {net: (layout_net, complement) for i, (net, layout_net, complement) in enumerate(candidates)
              if i not in failed}
    report.append('%d nets of the patched cones: %d as laid out, %d of the same function proved (%d of %d candidates failed)'
                  % (len(cone), len(exact), len(proved), len(failed), len(candidates)))

    # the patched cones, cut where the layout has the net; buffers and
    # inverter pairs of the patched netlist are not copied
    created = {}      # patched net -> (inst, pin, {pin: patched net})
    reused = {}       # patched net -> layout net
    inverted = {}     # patched net -> layout net, through a new inverter
    alias = {}        # patched net -> patched net that it only buffers

    def resolve(net):
        while net in alias:
            net = alias[net]
        return net

    stack = [net for _, net, _ in changed]
    while stack:
        net = stack.pop()
        if net in created or net in reused or net in inverted or net in alias:
            continue
        if net in exact:
            reused[net] = exact[net]
            continue
        if net in proved:
            layout_net, complement = proved[net]
            if complement:
                inverted[net] = layout_net
            else:
                reused[net] = layout_net
            continue
        inst, pin = patched.driver[net]
        inputs = patched.inputs(inst)
        kind = patched.kind(inst)
        if kind == 'buffer':
            alias[net] = inputs['A']
            stack.append(inputs['A'])
            continue
        if kind == 'inverter':
            inner = patched.driver.get(inputs['A'])
            if inner and inner[0] != '<port>' and patched.kind(inner[0]) == 'inverter':
                alias[net] = patched.inputs(inner[0])['A']
                stack.append(alias[net])
                continue
        created[net] = (inst, pin, inputs)
        stack.extend(inputs.values())

    def layout_side(net):
        net = resolve(net)
        if net in reused:
            return reused[net]
        return 'eco_new_' + net

    extra = {}
    for net, (inst, pin, inputs) in created.items():
        extra['eco_new_' + net] = (patched.base[inst], pin, {p: layout_side(n) for p, n in inputs.items()})
    for net, layout_net in inverted.items():
        extra['eco_new_' + net] = ('INV', 'Y', {'A': layout_net})
    gold = Cones(patched, 'g', leaf_name)
    gate = Cones(final, 'p', leaf_name)
    pairs = []
    for _, net, _ in changed:
        gold.add(net)
        gate.add(layout_side(net), extra)
        pairs.append((net, layout_side(net)))
    unproved = prove(pairs, gold, gate, leaf_names, args.work, 'patched')
    if unproved:
        for i in unproved[:20]:
            report.append('FAIL patched endpoint %s/%s differs from the patched netlist' % changed[i][0])
        open(args.report, 'w').write('\n'.join(report) + '\n')
        sys.exit('FAIL %d patched endpoints were not proved equal to the patched netlist' % len(unproved))
    report.append('patched cones proved equal to the patched netlist at every changed endpoint')

    # new cells and nets, numbered in a fixed order
    order = sorted(created) + sorted(inverted)
    number = {net: i for i, net in enumerate(order)}
    new_net = {net: 'eco_net_%d' % number[net] for net in order}

    def net_for(net):
        net = resolve(net)
        return reused[net] if net in reused else new_net[net]

    edits = []
    for net in sorted(created):
        inst, pin, inputs = created[net]
        connections = [(pin, new_net[net])] + sorted((p, net_for(n)) for p, n in inputs.items())
        edits.append('eco_cell eco_cell_%d %s {%s}' % (
            number[net], patched.master[inst], ' '.join('%s {%s}' % c for c in connections)))
    for net in sorted(inverted):
        edits.append('eco_cell eco_cell_%d INVx1_ASAP7_75t_R {Y {%s} A {%s}}' % (
            number[net], new_net[net], inverted[net]))

    # endpoints moved to the new functions
    moved = []
    for (inst, pin), net, targets in changed:
        for target in targets:
            moved.append((target, final_endpoints[target]))
            if target[0] == '<port>':
                sys.exit('FAIL output port %s changes function; ports are not rewired' % target[1])
            edits.append('eco_reconnect {%s} %s {%s}' % (target[0], target[1], net_for(net)))

    # gates left without loads
    loads = {net: set(l) for net, l in final.loads.items()}
    for target, old in moved:
        loads[old].discard(target)
    for net, (inst, pin, inputs) in created.items():
        for n in inputs.values():
            if resolve(n) in reused:
                loads.setdefault(reused[resolve(n)], set()).add(('eco', net))
    for (inst, pin), net, targets in changed:
        if resolve(net) in reused:
            loads.setdefault(reused[resolve(net)], set()).update(targets)
    for net, layout_net in inverted.items():
        loads.setdefault(layout_net, set()).add(('eco', net))
    removed = []
    stack = [old for _, old in moved]
    while stack:
        net = stack.pop()
        if loads.get(net):
            continue
        drv = final.driver.get(net)
        if drv is None or drv[0] == '<port>':
            continue
        inst, _ = drv
        if final.kind(inst) == 'leaf' or inst in removed:
            continue
        outputs = [n for p, (d, n) in final.pins[inst].items() if d == 'OUTPUT']
        if any(loads.get(n) for n in outputs):
            continue
        removed.append(inst)
        for p, n in final.inputs(inst).items():
            loads[n].discard((inst, p))
            stack.append(n)
    for inst in removed:
        edits.append('eco_remove {%s}' % inst)

    report.append('%d cells added (%d copied gates, %d inverters on reused nets), %d layout nets reused'
                  % (len(order), len(created), len(inverted), len(set(reused.values()))))
    report.append('%d endpoint pins moved, %d cells swept' % (len(moved), len(removed)))
    report.append('added by kind: ' + ', '.join('%s %d' % kv for kv in sorted(
        Counter(patched.base[created[n][0]] for n in created).items())))
    report.append('swept by kind: ' + ', '.join('%s %d' % kv for kv in sorted(
        Counter(final.base[i] for i in removed).items())))
    with open(args.edits, 'w') as handle:
        handle.write('# written by scripts/eco_patch.py\n')
        handle.write('\n'.join(edits) + '\n')
    with open(args.report, 'w') as handle:
        handle.write('\n'.join(report) + '\n')
    print('\n'.join(report))


if __name__ == '__main__':
    main()
