#!/usr/bin/env python3
# ============================================================================
# netlist_patch.py  Functional patch from two synthesized netlists
# ============================================================================
"""Write the cell and wiring changes that take a routed netlist from one
synthesized release to the next.

Synthesis renames and restructures the whole block after a change in one
unit, so gates are matched by function, not by structure. Every net of both
synthesized netlists is simulated over random patterns of the registers,
ports and macro outputs, and a pair of nets with the same patterns is proved
equal by a SAT miter of their cones. The inputs of the changed unit's
registers, clock gates and macros whose function changed are the roots of
the patch. Their new cones are taken from the new netlist down to nets whose
function an old net already has, and the old cells that then drive nothing
are removed. A revision tie counts as a source of its own, so no old net can
stand in for the logic behind it. Names are resolved in the routed netlist of
the old release, so that the patch applies to the routed database as it is.
"""

import argparse
import random
import re
import sys

from collections import defaultdict

from pysat.solvers import Solver


# ----------------------------------------------------------------------------
# Liberty: pin directions, functions and sequential cells
# ----------------------------------------------------------------------------

def read_liberty(paths):
    outputs = defaultdict(set)
    functions = defaultdict(dict)
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and cell and pin and match.group(1) == 'output':
                    outputs[cell].add(pin)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
                    continue
                if cell and re.match(r'\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(', line):
                    sequential.add(cell)
                if cell and re.match(r'\s*clock_gating_integrated_cell\s*:', line):
                    sequential.add(cell)
    return outputs, functions, sequential


def parse_function(text):
    """A Liberty function as a tree of ('var', pin), ('const', bit),
    ('not', x), ('and', [..]), ('or', [..]) and ('xor', [a, b])."""
    items = re.findall(r'[A-Za-z_]\w*|[01]|[!*+^()]', text)
    if ''.join(items) != re.sub(r'\s+', '', text):
        raise SystemExit(f'cannot read the Liberty function "{text}": unknown operator')
    position = 0

    def expression():
        nonlocal position
        terms = [product()]
        while position < len(items) and items[position] in '+^':
            operator = items[position]
            position += 1
            right = product()
            if operator == '+':
                terms = [('or', terms + [right])] if len(terms) > 1 else [('or', [terms[0], right])]
            else:
                terms = [('xor', [terms[0] if len(terms) == 1 else ('or', terms), right])]
        return terms[0]

    def product():
        nonlocal position
        factors = [factor()]
        while position < len(items) and items[position] == '*':
            position += 1
            factors.append(factor())
        return factors[0] if len(factors) == 1 else ('and', factors)

    def factor():
        nonlocal position
        item = items[position]
        position += 1
        if item == '!':
            return ('not', factor())
        if item == '(':
            inner = expression()
            position += 1
            return inner
        if item in '01':
            return ('const', int(item))
        return ('var', item)

    tree = expression()
    if position != len(items):
        raise SystemExit(f'cannot read the Liberty function "{text}"')
    return tree


class Miter:
    """Two cones in one SAT problem, with sources shared by name."""

    def __init__(self):
        self.solver = Solver(name='cadical153')
        self.count = 1
        self.sources = {}
        self.solver.add_clause([1])

    def fresh(self):
        self.count += 1
        return self.count

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = self.fresh()
        return self.sources[key]

    def gate(self, tree, pins):
        kind = tree[0]
        if kind == 'var':
            return pins[tree[1]]
        if kind == 'const':
            return 1 if tree[1] else -1
        if kind == 'not':
            return -self.gate(tree[1], pins)
        inputs = [self.gate(item, pins) for item in tree[1]]
        output = self.fresh()
        if kind == 'and':
            for literal in inputs:
                self.solver.add_clause([-output, literal])
            self.solver.add_clause([output] + [-literal for literal in inputs])
        elif kind == 'or':
            for literal in inputs:
                self.solver.add_clause([output, -literal])
            self.solver.add_clause([-output] + inputs)
        else:
            a, b = inputs
            self.solver.add_clause([-output, a, b])
            self.solver.add_clause([-output, -a, -b])
            self.solver.add_clause([output, -a, b])
            self.solver.add_clause([output, a, -b])
        return output

    def cone(self, design, net):
        """The literal of a net, with its cone encoded down to the sources."""
        literals = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in literals:
                stack.pop()
                continue
            source = design.driver.get(current)
            if source is None:
                literals[current] = -1
                stack.pop()
                continue
            cell, pin = source
            if cell == '<port>' or design.is_source(cell):
                key = design.source_key(current)
                if cell != '<port>' and REVISION_TIE.search(cell):
                    key = design.path + ':' + key
                literals[current] = self.source(key)
                stack.pop()
                continue
            master, pins = design.module.cells[cell]
            inputs = {p: n for p, n in pins.items() if not is_output(design.outputs, master, p)}
            needed = [n for n in inputs.values() if n not in literals]
            if needed:
                stack.extend(needed)
                continue
            literals[current] = self.gate(design.tree(master, pin), {p: literals[n] for p, n in inputs.items()})
            stack.pop()
        return literals[net]

    def equal(self, design_a, net_a, design_b, net_b):
        a = self.cone(design_a, net_a)
        b = self.cone(design_b, net_b)
        return not self.solver.solve(assumptions=[self.xor(a, b)])

    def xor(self, a, b):
        return self.gate(('xor', [('var', 'a'), ('var', 'b')]), {'a': a, 'b': b})


def equal_functions(design_a, net_a, design_b, net_b):
    miter = Miter()
    try:
        return miter.equal(design_a, net_a, design_b, net_b)
    finally:
        miter.solver.delete()


def python_function(text):
    """A Liberty function as a Python expression on integers used as bit
    vectors; the caller masks the result."""
    text = text.replace('!', '~').replace('*', '&').replace('+', '|')
    if text.strip() == '1':
        return '-1'
    return text


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+|\S")


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith('\\'):
            token = token[1:]
        yield token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.cells = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.modules = {}
        self.parse(list(tokens(open(path).read())))
        instantiated = {master for module in self.modules.values() for master, _ in module.cells.values()}
        tops = [module for name, module in self.modules.items() if name not in instantiated]
        if len(tops) != 1:
            raise SystemExit(f'{path}: {len(tops)} modules are instantiated by no other, expected one top')
        self.top = self.module = tops[0]

    def parse(self, toks):
        position = 0
        module = None

        def expect_net():
            nonlocal position
            name = toks[position]
            position += 1
            if re.match(r"\d+'", name):
                raise SystemExit(f'{self.path}: the constant {name} is not read; constants must come from tie cells')
            if position < len(toks) and toks[position] == '[':
                name += '[' + toks[position + 1] + ']'
                position += 3
            return name

        while position < len(toks):
            token = toks[position]
            if token == 'module':
                module = Module(toks[position + 1])
                self.modules[module.name] = module
                while toks[position] != ';':
                    position += 1
                position += 1
                continue
            if token == 'endmodule':
                position += 1
                module = None
                continue
            if token in ('input', 'output', 'inout', 'wire'):
                position += 1
                width = None
                if toks[position] == '[':
                    width = (int(toks[position + 1]), int(toks[position + 3]))
                    position += 5
                names = []
                while toks[position] != ';':
                    if toks[position] != ',':
                        names.append(toks[position])
                    position += 1
                position += 1
                if token != 'wire':
                    for name in names:
                        if width:
                            high, low = width
                            for index in range(min(high, low), max(high, low) + 1):
                                module.ports[f'{name}[{index}]'] = token
                        else:
                            module.ports[name] = token
                continue
            if token == 'assign':
                raise SystemExit(f'{self.path}: assign statements are not expected')
            master = token
            name = toks[position + 1]
            position += 2
            if toks[position] != '(':
                raise SystemExit(f'{self.path}: cannot read the statement at {master} {name}')
            position += 1
            pins = {}
            while toks[position] != ')':
                if toks[position] == ',':
                    position += 1
                    continue
                if toks[position] != '.':
                    raise SystemExit(f'{self.path}: {name}: pin expected')
                pin = toks[position + 1]
                position += 3
                if toks[position] == ')':
                    position += 1
                    continue
                if toks[position] == '{':
                    # A bus pin joined to single bits, most significant first
                    position += 1
                    bits = []
                    while toks[position] != '}':
                        if toks[position] != ',':
                            bits.append(expect_net())
                        else:
                            position += 1
                    position += 2
                    for index, net in enumerate(bits):
                        pins[f'{pin}[{len(bits) - 1 - index}]'] = net
                    continue
                pins[pin] = expect_net()
                position += 1
            position += 1
            if toks[position] != ';':
                raise SystemExit(f'{self.path}: {name}: ";" expected')
            position += 1
            module.cells[name] = (master, pins)


# ----------------------------------------------------------------------------
# Connectivity and signatures
# ----------------------------------------------------------------------------

REVISION_TIE = re.compile(r'(^|\.)revision_bits\[\d+\]\.u_tie\.u_(high|low)$')
BUFFER = re.compile(r'sg13g2_(buf|dlygate\w*)_\d+$')
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


def register_key(name):
    """A register keeps its name across releases; the suffix that names the
    inferred flip-flop type may differ."""
    return re.sub(r'\$_[A-Z0-9_]+_$', '', name)


def is_output(outputs, master, pin):
    return pin.split('[')[0] in outputs[master]


class Design:
    """Drivers and loads of a flat netlist, and the value of every net over
    random patterns of its sources."""

    def __init__(self, netlist, liberty):
        self.path = netlist.path
        self.module = netlist.top
        self.outputs, self.functions, self.sequential = liberty
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.module.cells.items():
            for pin, net in pins.items():
                if is_output(self.outputs, master, pin):
                    if net in self.driver:
                        raise SystemExit(f'{self.path}: net {net} has two drivers')
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.module.ports.items():
            if direction == 'input':
                self.driver[port] = ('<port>', port)
            else:
                self.loads[port].append(('<port>', port))
        self.cells_by_key = {register_key(cell): cell for cell in self.module.cells}
        self.value = {}
        self.trees = {}

    def tree(self, master, pin):
        if (master, pin) not in self.trees:
            self.trees[(master, pin)] = parse_function(self.functions[master][pin])
        return self.trees[(master, pin)]

    def is_source(self, cell):
        """Registers, clock gates, macros and revision ties start the
        combinational cones."""
        master = self.module.cells[cell][0]
        return master in self.sequential or not self.outputs[master] \
            or any(pin not in self.functions[master] for pin in self.outputs[master]) \
            or bool(REVISION_TIE.search(cell))

    def source_key(self, net):
        cell, pin = self.driver[net]
        return pin if cell == '<port>' else register_key(cell) + '/' + pin

    def simulate(self, random_source):
        compiled = {}
        stack = list(self.driver)
        while stack:
            net = stack[-1]
            if net in self.value:
                stack.pop()
                continue
            cell, pin = self.driver[net]
            if cell == '<port>' or self.is_source(cell):
                self.value[net] = random_source(self.source_key(net))
                stack.pop()
                continue
            master, pins = self.module.cells[cell]
            inputs = {p: n for p, n in pins.items() if not is_output(self.outputs, master, p)}
            needed = [n for n in inputs.values() if n not in self.value]
            if needed:
                stack.extend(needed)
                continue
            key = (master, pin)
            if key not in compiled:
                compiled[key] = compile(python_function(self.functions[master][pin]), master, 'eval')
            values = {p: self.value.get(n, 0) for p, n in inputs.items()}
            self.value[net] = eval(compiled[key], {}, values) & MASK
            stack.pop()

    def roots(self):
        """Inputs of registers, clock gates and macros, and output ports."""
        found = {}
        for cell, (master, pins) in self.module.cells.items():
            if not self.is_source(cell):
                continue
            for pin, net in pins.items():
                if not is_output(self.outputs, master, pin):
                    found[(register_key(cell), pin)] = net
        for port, direction in self.module.ports.items():
            if direction == 'output':
                found[('<port>', port)] = port
        return found


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--old', required=True, help='synthesized netlist of the old release')
    parser.add_argument('--new', required=True, help='synthesized netlist of the new release')
    parser.add_argument('--routed', required=True, help='routed netlist of the old release')
    parser.add_argument('--module', required=True, help='path of the changed unit, such as u_config_registers')
    parser.add_argument('--liberty', required=True, nargs='+')
    parser.add_argument('--prefix', default='eco11_', help='name prefix of added gates and nets')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--out', required=True, help='patch for the ECO stage')
    parser.add_argument('--report', required=True)
    parser.add_argument('--frozen', help='sign-off table of the removed cells')
    parser.add_argument('--frozen-flops', help='name pattern of the spare flip-flops, which the table also lists')
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    old = Design(Netlist(args.old), liberty)
    new = Design(Netlist(args.new), liberty)
    routed = Design(Netlist(args.routed), liberty)
    path = args.module + '.'
    problems = []

    # Both releases see the same random sources. A revision tie is a source
    # of its own, so that no old net can stand in for the logic behind it.
    generator = random.Random(args.seed)
    patterns = {}

    def random_source(key):
        if key not in patterns:
            patterns[key] = generator.getrandbits(PATTERNS)
        return patterns[key]

    for design in (old, new):
        for net, (cell, pin) in design.driver.items():
            if cell != '<port>' and design.module.cells[cell][0] in ('sg13g2_tiehi', 'sg13g2_tielo') \
                    and not REVISION_TIE.search(cell):
                design.value[net] = MASK if design.module.cells[cell][0] == 'sg13g2_tiehi' else 0
        design.simulate(random_source)

    # Changed roots: inputs of the changed unit whose function differs
    # between the releases
    old_roots = old.roots()
    new_roots = new.roots()
    changed = []
    for key, net in sorted(new_roots.items()):
        if key not in old_roots:
            cell = new.cells_by_key.get(key[0])
            if not (cell and REVISION_TIE.search(cell)):
                problems.append(f'new input {key[0]}/{key[1]} has no counterpart in the old netlist')
            continue
        if not key[0].startswith(path):
            # Outside the changed unit a difference in the random patterns
            # stops the patch; equality there is left to the equivalence
            # check of the patched netlist.
            if new.value.get(net, 0) != old.value.get(old_roots[key], 0):
                problems.append(f'{key[0]}/{key[1]} changes function outside {args.module}')
            continue
        # Random patterns show a difference; a proof shows equality.
        if new.value.get(net, 0) != old.value.get(old_roots[key], 0) \
                or not equal_functions(old, old_roots[key], new, net):
            changed.append(key)
    for key in old_roots:
        if key not in new_roots:
            problems.append(f'old input {key[0]}/{key[1]} is gone in the new netlist')

    # An old net in the routed netlist: the net on its driver's pin there,
    # through any buffer that layout removed
    def routed_net(old_net):
        cell, pin = old.driver[old_net]
        if cell == '<port>':
            loads = routed.loads.get(pin, [])
            # The flow buffers every input port; the buffer's output is the
            # port's net inside the block.
            if len(loads) == 1 and loads[0][0] != '<port>' and \
                    BUFFER.match(routed.module.cells[loads[0][0]][0]):
                return routed.module.cells[loads[0][0]][1]['X']
            return pin
        routed_cell = routed.cells_by_key.get(register_key(cell))
        if routed_cell is not None and pin in routed.module.cells[routed_cell][1]:
            return routed.module.cells[routed_cell][1][pin]
        master, pins = old.module.cells[cell]
        if BUFFER.match(master):
            return routed_net(pins['A'])
        return None

    # Old nets by value, those of the changed unit first
    old_by_value = defaultdict(list)
    for net in sorted(old.driver, key=lambda n: (not n.startswith(path), n)):
        old_by_value[old.value[net]].append(net)

    def reusable(net):
        for old_net in old_by_value.get(new.value[net], []):
            target = routed_net(old_net)
            if target is not None and equal_functions(old, old_net, new, net):
                return target
        return None

    # Gates to add: the new cones of the changed roots, down to nets whose
    # function an old net already has
    added = {}
    reused = {}
    stack = [new_roots[key] for key in changed]
    while stack:
        net = stack.pop()
        if net in added or net in reused:
            continue
        source = new.driver.get(net)
        if source is None:
            problems.append(f'net {net} of the new cone has no driver')
            continue
        cell, _ = source
        revision = cell != '<port>' and REVISION_TIE.search(cell)
        if not revision:
            target = reusable(net)
            if target is not None:
                reused[net] = target
                continue
            if cell == '<port>' or new.is_source(cell):
                problems.append(f'net {net} of the new cone has no old counterpart')
                continue
        added[net] = cell
        if revision:
            continue
        master, pins = new.module.cells[cell]
        for pin, input_net in pins.items():
            if not is_output(new.outputs, master, pin):
                stack.append(input_net)

    def flat_name(name, kind=''):
        local = name[len(path):] if name.startswith(path) else name
        return path + args.prefix + kind + local.replace('.', '_').replace('[', '_').replace(']', '_').strip('_')

    add_cells = {}
    for net, cell in added.items():
        add_cells[cell] = cell if REVISION_TIE.search(cell) else flat_name(cell)
        if not cell.startswith(path):
            problems.append(f'added cell {cell} lies outside {args.module}')
    net_names = {net: flat_name(cell, 'net_') for net, cell in added.items()}

    connections = []
    for net, cell in sorted(added.items()):
        master, pins = new.module.cells[cell]
        for pin, input_net in sorted(pins.items()):
            if is_output(new.outputs, master, pin):
                connections.append((add_cells[cell], pin, net_names[input_net]))
            elif input_net in added:
                connections.append((add_cells[cell], pin, net_names[input_net]))
            else:
                connections.append((add_cells[cell], pin, reused[input_net]))

    # Both cells of every revision pair are placed, the unused one on a net
    # of its own, so that a revision change is a change of wiring only.
    for cell, (master, pins) in new.module.cells.items():
        if REVISION_TIE.search(cell) and cell not in add_cells:
            add_cells[cell] = cell
            for pin in pins:
                connections.append((cell, pin, flat_name(cell, 'net_')))

    # Changed roots are rewired in the routed netlist
    rewired = []
    lost_loads = []
    for key in changed:
        net = new_roots[key]
        target = net_names[net] if net in added else reused[net]
        routed_cell = routed.cells_by_key.get(key[0])
        if key[0] == '<port>' or routed_cell is None:
            problems.append(f'changed input {key[0]}/{key[1]} is not a cell pin of the routed netlist')
            continue
        rewired.append((routed_cell, key[1], target))
        lost_loads.append(routed.module.cells[routed_cell][1].get(key[1]))

    # Dead cells: drivers left without a load, swept back to the sources
    removed = []
    load_count = {net: len(loads) for net, loads in routed.loads.items()}
    for net in lost_loads:
        load_count[net] -= 1
    for _, _, target in connections:
        if target in load_count:
            load_count[target] += 1
    work = list(lost_loads)
    gone = set()
    while work:
        net = work.pop()
        if load_count.get(net, 0) > 0 or net not in routed.driver:
            continue
        cell, _ = routed.driver[net]
        if cell == '<port>' or cell in gone or routed.is_source(cell):
            continue
        master, pins = routed.module.cells[cell]
        if any(load_count.get(pins[p], 0) > 0 for p in pins if is_output(routed.outputs, master, p)):
            continue
        gone.add(cell)
        removed.append(cell)
        for pin, input_net in pins.items():
            if not is_output(routed.outputs, master, pin):
                load_count[input_net] -= 1
                work.append(input_net)

    if problems:
        for problem in problems:
            print('netlist patch: ' + problem, file=sys.stderr)
        raise SystemExit(1)

    # The registers that each removed cell fed in release 1.0
    fed = {}
    rewired_pins = {(cell, pin) for cell, pin, _ in rewired}
    for cell in removed:
        found = set()
        stack = [cell]
        seen = {cell}
        while stack:
            current = stack.pop()
            master, pins = routed.module.cells[current]
            for pin, net in pins.items():
                if not is_output(routed.outputs, master, pin):
                    continue
                for load, load_pin in routed.loads.get(net, []):
                    if (load, load_pin) in rewired_pins:
                        found.add(register_key(load)[len(path):])
                    elif load in gone and load not in seen:
                        seen.add(load)
                        stack.append(load)
        fed[cell] = sorted(found, key=lambda name: (re.sub(r'\[\d+\]$', '', name),
                                                    int(re.search(r'(\d+)\]$', name).group(1))
                                                    if re.search(r'\d+\]$', name) else 0))

    # Patch for the ECO stage
    new_nets = sorted({target for _, _, target in connections
                       if target not in routed.driver and target not in routed.loads})
    with open(args.out, 'w') as handle:
        handle.write('# Generated by eco/netlist_patch.py; do not edit.\n')
        for cell, name in sorted(add_cells.items(), key=lambda item: item[1]):
            handle.write(f'add_cell {{{name}}} {new.module.cells[cell][0]}\n')
        for name in new_nets:
            handle.write(f'add_net {{{name}}}\n')
        for cell, pin, target in connections + rewired:
            handle.write(f'connect {{{cell}}} {pin} {{{target}}}\n')
        for cell in removed:
            handle.write(f'remove_cell {{{cell}}} {routed.module.cells[cell][0]}\n')

    # Removed cells for the sign-off's frozen layout check
    if args.frozen:
        with open(args.frozen, 'w') as handle:
            handle.write('# ' + '=' * 76 + '\n')
            handle.write('# ' + args.frozen.split('/')[-1] + '  Cells that release 1.1 removes\n')
            handle.write('# ' + '=' * 76 + '\n')
            handle.write('# Generated by eco/netlist_patch.py from the synthesized netlists of releases\n')
            handle.write('# 1.0 and 1.1 and the routed 1.0 netlist. Do not edit: make eco-frozen\n')
            handle.write('# writes it again, and make eco-frozen-check compares it.\n\n')
            handle.write('[frozen]\n')
            reason = ('the 1.0 read-data and response logic of the registers that IDENTITY changes, '
                      'replaced by the 1.1 logic; each cell is listed with the registers it fed')
            if args.frozen_flops:
                reason += ('. The spare flip-flops are added with their clock pins tied low, and the clock '
                           'tree check counts them as new sinks')
            handle.write(f'reason = "{reason}"\n')
            handle.write('except = [\n')
            if args.frozen_flops:
                handle.write(f'    "{args.frozen_flops}",'.ljust(40) + '# spare flip-flops, clock tied low\n')
            for cell in sorted(removed):
                readers = fed[cell]
                shown = ', '.join(readers[:4]) + (f' and {len(readers) - 4} more' if len(readers) > 4 else '')
                handle.write(f'    "{cell}",'.ljust(40) + f'# {routed.module.cells[cell][0]}, {shown}\n')
            handle.write(']\n')

    # Summary
    added_masters = defaultdict(int)
    for cell in add_cells:
        added_masters[new.module.cells[cell][0]] += 1
    removed_masters = defaultdict(int)
    for cell in removed:
        removed_masters[routed.module.cells[cell][0]] += 1
    with open(args.report, 'w') as handle:
        handle.write(f'random patterns        {PATTERNS} (seed {args.seed})\n')
        handle.write(f'changed inputs         {len(changed)}\n')
        for key in changed:
            handle.write(f'  {key[0]}/{key[1]}\n')
        handle.write(f'cells added            {len(add_cells)}\n')
        for master, count in sorted(added_masters.items()):
            handle.write(f'  {master:28s} {count}\n')
        handle.write(f'old nets reused        {len(set(reused.values()))}\n')
        handle.write(f'cells removed          {len(removed)}\n')
        for master, count in sorted(removed_masters.items()):
            handle.write(f'  {master:28s} {count}\n')
        for cell in removed:
            handle.write(f'removed {cell}\n')
    print(open(args.report).read(), end='')


if __name__ == '__main__':
    main()
