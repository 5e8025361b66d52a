#!/usr/bin/env python3
"""Functional ECO patch: the cells and connections that make a routed netlist equal to a new synthesis.

Both netlists are read from connection dumps (flow/eco/dump.tcl). Registers, clock gates, SRAMs and ports pair by
name. Both are simulated with the same random words on every register output, input port and SRAM output, and
each register, SRAM or port input whose value differs is a changed sink. The fan-in cone of each changed sink and
of each new register is copied from the new netlist, stopping at nets whose values equal those of a routed net.
The result is a Tcl script of database edits and a report.
"""

import argparse
import collections
import fnmatch
import json
import math
import random
import re
import sys

WIDTH = 8192
MASK = (1 << WIDTH) - 1
MAX_FANOUT = 8
# A signature with fewer ones or zeros than this (1 in 32) can hide a rare difference, so it is never matched.
MIN_WEIGHT = 256
# New logic reuses a net of the start however far it is. Copying the cone nearer the sink instead was tried,
# and gave 25% more cells and 18% more wire, because the cones reach as far.
# A new flop takes a clock leaf whose nearest pin is within 150 um, and a reset or scan enable leaf within
# 400 um, since those pins have tens of nanoseconds to spare; else it gets a leaf buffer of its own.
LEAF_REACH = {'CLK': 150000, 'RESET_B': 400000, 'SCE': 400000}


# LIBERTY
def group_end(text, start):
    """Index just past the brace that closes the group whose body starts at start."""
    depth = 1
    pos = start
    while depth:
        next_open = text.find('{', pos)
        next_close = text.find('}', pos)
        if next_close == -1:
            raise RuntimeError('unbalanced Liberty group')
        if next_open != -1 and next_open < next_close:
            depth += 1
            pos = next_open + 1
        else:
            depth -= 1
            pos = next_close + 1
    return pos


def top_level(body):
    """The body with its nested groups taken out."""
    parts = []
    pos = 0
    while True:
        brace = body.find('{', pos)
        if brace == -1:
            parts.append(body[pos:])
            return ''.join(parts)
        parts.append(body[pos:brace])
        pos = group_end(body, brace + 1)


def read_liberty(path):
    """Cell name -> output pins' compiled functions (None for a state output), input pins, state flag."""
    cells = {}
    text = open(path).read()
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = match.group(1)
        end = group_end(text, match.end())
        body = text[match.end():end - 1]
        sequential = re.search(r'\b(ff|latch|statetable)\s*\(', body) is not None
        inputs = set()
        outputs = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
            pin_end = group_end(body, pin.end())
            pin_body = top_level(body[pin.end():pin_end - 1])
            direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
            function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
            if direction and direction.group(1) == 'input':
                inputs.add(pin.group(1))
            elif direction and direction.group(1) == 'output':
                outputs[pin.group(1)] = function.group(1) if function else None
        compiled = {}
        for pin_name, function in outputs.items():
            compiled[pin_name] = None
            if function is not None and not sequential:
                compiled[pin_name] = compile_function(function, inputs)
        cells[name] = {'outputs': compiled, 'inputs': inputs, 'sequential': sequential}
    return cells


def compile_function(function, inputs):
    """A Liberty function as a Python function of the pins' words, or None if it reads an internal state."""
    tokens = re.findall(r'[A-Za-z_]\w*|[01]|[!*+^()]', function)
    python = []
    ends_operand = False
    for token in tokens:
        starts_operand = token not in ('*', '+', '^', ')')
        if ends_operand and starts_operand:
            python.append('&')
        if token == '!':
            python.append('~')
        elif token == '*':
            python.append('&')
        elif token == '+':
            python.append('|')
        elif token in ('^', '(', ')'):
            python.append(token)
        elif token == '1':
            python.append('MASK')
        elif token == '0':
            python.append('0')
        else:
            if token not in inputs:
                return None
            python.append(f'v[{token!r}]')
        ends_operand = token not in ('!', '*', '+', '^', '(')
    source = ' '.join(python) or '0'
    return eval(f'lambda v: ({source}) & MASK', {'MASK': MASK})


# NETLIST
class Netlist:
    def __init__(self, path):
        self.cells = {}           # name -> [master, x, y, status, orient, width]
        self.pins = {}            # name -> {pin: (direction, net)}
        self.ports = {}           # name -> (direction, net)
        self.driver = {}          # net -> (cell, pin) or ('', port)
        self.loads = collections.defaultdict(list)
        self.fill = []
        current = None
        with open(path) as stream:
            for line in stream:
                kind = line[0]
                if kind == 'P':
                    _, pin, direction, net = line.split()
                    self.pins[current][pin] = (direction, net)
                    if direction == 'OUTPUT':
                        self.driver[net] = (current, pin)
                    else:
                        self.loads[net].append((current, pin))
                elif kind == 'I':
                    _, name, master, x, y, status, orient, width = line.split()
                    current = name
                    self.cells[name] = [master, int(x), int(y), status, orient, int(width)]
                    self.pins[name] = {}
                    if master.startswith('sg13g2_fill_') or master.startswith('sg13g2_decap_'):
                        self.fill.append(name)
                elif kind == 'B':
                    _, name, direction, net = line.split()
                    self.ports[name] = (direction, net)
                    if net != '-':
                        if direction == 'INPUT':
                            self.driver[net] = ('', name)
                        else:
                            self.loads[net].append(('', name))

    def place(self, cell):
        record = self.cells[cell]
        return record[1] + record[5] // 2, record[2]


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def seeded_word(key, seed):
    return random.Random(f'{seed}:{key}').getrandbits(WIDTH)


def signatures(netlist, library, seed):
    """Net -> WIDTH-bit word of its values over the random patterns."""
    values = {}
    for net, (cell, pin) in netlist.driver.items():
        if cell == '':
            values[net] = seeded_word('port:' + pin, seed)
            continue
        master = netlist.cells[cell][0]
        functions = library.get(master, {'outputs': {}})['outputs']
        if functions.get(pin) is None:
            values[net] = seeded_word(f'out:{cell}/{pin}', seed)
    order = []
    state = {}
    for net in netlist.driver:
        if net in values or net in state:
            continue
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values or state.get(top) == 2:
                stack.pop()
                continue
            cell, pin = netlist.driver[top]
            inputs = [n for (d, n) in netlist.pins[cell].values() if d != 'OUTPUT']
            if state.get(top) == 1:
                stack.pop()
                state[top] = 2
                order.append(top)
                continue
            state[top] = 1
            for n in inputs:
                if n not in values and state.get(n) is None and n in netlist.driver:
                    stack.append(n)
                elif state.get(n) == 1 and n not in values:
                    raise RuntimeError(f'combinational loop through {n}')
    for net in order:
        cell, pin = netlist.driver[net]
        master = netlist.cells[cell][0]
        function = library[master]['outputs'][pin]
        arguments = {p: values.get(n, 0) for p, (d, n) in netlist.pins[cell].items() if d != 'OUTPUT'}
        for name in library[master]['inputs']:
            arguments.setdefault(name, 0)
        values[net] = function(arguments)
    return values


def is_state_cell(netlist, library, cell):
    master = netlist.cells[cell][0]
    entry = library.get(master)
    if entry is None:
        return True
    return any(f is None for f in entry['outputs'].values()) or entry['sequential']


def weight_ok(word):
    ones = bin(word).count('1')
    return MIN_WEIGHT <= ones <= WIDTH - MIN_WEIGHT


# PATCH
class Patch:
    def __init__(self, old, new, library, old_values, new_values, scan_flop, log):
        self.old, self.new, self.library = old, new, library
        self.old_values, self.new_values = old_values, new_values
        self.scan_flop = scan_flop
        self.inverter = 'sg13g2_inv_1'
        self.log = log
        self.mapped = {}            # new net -> old or created net
        self.created_cells = {}     # name -> master
        self.created_nets = set()
        self.connections = []       # (cell, pin, net)
        self.disconnections = []    # (cell, pin)
        self.removed = []
        self.targets = {}           # created cell -> (x, y)
        self.anchor = {}            # created cell -> fixed anchor or None
        self.fanout = {net: len(loads) for net, loads in old.loads.items()}
        self.cell_nets = collections.defaultdict(list)
        self.counter = 0
        self.new_registers = []
        self.created_leaves = {}
        self.free_rows = None
        self.spots = {}
        self.by_value = collections.defaultdict(list)
        self.by_complement = {}
        for net, word in old_values.items():
            if net not in old.driver:
                continue
            self.by_value[word].append(net)

    # naming
    def new_name(self, base):
        name = 'eco_' + re.sub(r'[^\w]', '_', base).strip('_')
        while name in self.old.cells or name in self.created_cells or name in self.old.driver or \
                name in self.created_nets:
            self.counter += 1
            name = f'{name}_{self.counter}'
        return name

    def create_cell(self, name, master, anchor=None):
        self.created_cells[name] = master
        self.anchor[name] = anchor
        return name

    def connect(self, cell, pin, net):
        self.connections.append((cell, pin, net))
        self.cell_nets[cell].append(net)
        self.fanout[net] = self.fanout.get(net, 0) + (0 if pin in self.output_pins(cell) else 1)

    def output_pins(self, cell):
        master = self.created_cells.get(cell) or self.old.cells[cell][0]
        entry = self.library.get(master)
        if entry is None:
            return set()
        return set(entry['outputs'])

    # candidate nets
    def net_place(self, net):
        places = []
        driver = self.old.driver.get(net)
        if driver and driver[0]:
            places.append(self.old.place(driver[0]))
        for cell, _ in self.old.loads.get(net, [])[:8]:
            if cell:
                places.append(self.old.place(cell))
        return places

    def best_net(self, candidates, place, pin_kind=None):
        best = None
        for net in candidates:
            if self.fanout.get(net, 0) >= MAX_FANOUT:
                continue
            if pin_kind is not None:
                loads = [c for c, p in self.old.loads.get(net, [])
                         if p == pin_kind and c and self.old.cells[c][0].startswith('sg13g2_sdf')]
                if not loads:
                    continue
                points = [self.old.place(c) for c in loads]
            else:
                points = self.net_place(net)
            if not points or place is None:
                distance = 0
            else:
                distance = min(abs(x - place[0]) + abs(y - place[1]) for x, y in points)
            if best is None or distance < best[0]:
                best = (distance, net)
        return None if best is None else best[1]

    def map_net(self, net, place, pin_kind=None):
        """The routed or created net that carries the new netlist's net."""
        if net in self.mapped:
            return self.mapped[net]
        driver = self.new.driver.get(net)
        if driver is None:
            raise RuntimeError(f'new net {net} has no driver')
        cell, pin = driver
        word = self.new_values[net]
        if cell == '':
            result = self.old.ports[pin][1]
        elif is_state_cell(self.new, self.library, cell):
            if cell in self.old.cells:
                result = self.old.pins[cell][pin][1]
            else:
                result = self.new_register(cell)
                self.mapped[net] = result
                return result
        else:
            result = None
            if weight_ok(word) or pin_kind is not None:
                result = self.best_net(self.by_value.get(word, []), place, pin_kind)
            if result is None and weight_ok(word):
                result = self.complement(word, place)
            if result is None:
                result = self.copy_gate(cell, place)
        self.mapped[net] = result
        return result

    def complement(self, word, place):
        """An inverter on a near net of the start that carries the complement."""
        source = self.best_net(self.by_value.get(~word & MASK, []), place)
        if source is None:
            return None
        name = self.create_cell(self.new_name('inverse_' + source), self.inverter)
        self.targets[name] = place
        out = self.new_name('inverse_' + source + '_net')
        self.created_nets.add(out)
        self.connect(name, 'Y', out)
        self.connect(name, 'A', source)
        return out

    def copy_gate(self, cell, place):
        master = self.new.cells[cell][0]
        name = self.create_cell(self.new_name(cell), master)
        self.targets[name] = place
        for pin, (direction, net) in self.new.pins[cell].items():
            if direction == 'OUTPUT':
                out = self.new_name(net)
                self.created_nets.add(out)
                self.mapped[net] = out
                self.connect(name, pin, out)
                result = out
        for pin, (direction, net) in self.new.pins[cell].items():
            if direction != 'OUTPUT':
                self.connect(name, pin, self.map_net(net, place))
        return result

    # leaves
    def choose_leaf(self, word, pin, place, candidates=None):
        """A clock, reset or scan enable net within reach that drives this pin of other flops and has a free
        load; else a new leaf buffer beside the register, fed from the nearest net of the tree above."""
        if candidates is None:
            candidates = self.by_value.get(word, [])
        if pin == 'CLK':
            candidates = self.usual_depth(candidates, pin)
        choice = self.best_net(candidates, place, pin_kind=pin)
        if choice is not None and self.distance_to_pins(choice, pin, place) <= LEAF_REACH[pin]:
            return choice
        for net, leaf_place in self.created_leaves.get((pin, word), []):
            if self.fanout.get(net, 0) < MAX_FANOUT and manhattan(leaf_place, place) <= LEAF_REACH[pin]:
                return net
        # The new leaf copies the buffer of the nearest leaf whose own input has a free load, on that input,
        # so that it sits at the same level of the tree.
        leaves = [n for n in candidates if any(p == pin for _, p in self.old.loads.get(n, []))]
        leaves.sort(key=lambda n: self.distance_to_pins(n, pin, place))
        near = [n for n in leaves if self.distance_to_pins(n, pin, place) <= LEAF_REACH[pin]]
        leaves = near + [n for n in leaves if n not in near]
        for leaf in leaves:
            driver = self.old.driver[leaf][0]
            inputs = [n for (d, n) in self.old.pins[driver].values() if d != 'OUTPUT']
            if not inputs or self.fanout.get(inputs[0], 0) < MAX_FANOUT:
                break
        else:
            raise RuntimeError(f'no {pin} leaf near {place} whose input has a free load')
        master = self.old.cells[driver][0]
        name = self.create_cell(self.new_name(f'{pin.lower()}_leaf'), master, anchor=place)
        self.targets[name] = place
        out = self.new_name(f'{pin.lower()}_leaf_net')
        self.created_nets.add(out)
        output_pin = [p for p, (d, _) in self.old.pins[driver].items() if d == 'OUTPUT'][0]
        self.connect(name, output_pin, out)
        if inputs:
            input_pin = [p for p, (d, _) in self.old.pins[driver].items() if d != 'OUTPUT'][0]
            self.connect(name, input_pin, inputs[0])
            self.log.append(f'{pin} leaf {name} ({master}) beside {driver}, from {inputs[0]}')
        else:
            self.log.append(f'{pin} leaf {name} ({master}) beside {driver}')
        self.created_leaves.setdefault((pin, word), []).append((out, place))
        return out

    def depth(self, net):
        """Buffers and inverters between the net and the register, gate or port that drives its tree."""
        count = 0
        while True:
            driver = self.old.driver.get(net)
            if driver is None or driver[0] == '' or is_state_cell(self.old, self.library, driver[0]):
                return count
            inputs = [n for (d, n) in self.old.pins[driver[0]].values() if d != 'OUTPUT']
            if len(inputs) != 1:
                return count
            net = inputs[0]
            count += 1

    def usual_depth(self, candidates, pin):
        """The leaves at the tree's most common depth: others, such as the early leaves of the SRAM clocks,
        arrive at another time and are neither taken nor copied."""
        leaves = [n for n in candidates if any(p == pin for _, p in self.old.loads.get(n, []))]
        if not leaves:
            return candidates
        depths = {n: self.depth(n) for n in leaves}
        usual = collections.Counter(depths.values()).most_common(1)[0][0]
        return [n for n in leaves if depths[n] == usual]

    def distance_to_pins(self, net, pin, place):
        points = [self.old.place(c) for c, p in self.old.loads.get(net, []) if p == pin and c]
        if not points or place is None:
            return 0
        return min(manhattan(point, place) for point in points)

    # registers
    def siblings_place(self, cell):
        stem = re.sub(r'\\\[\d+\\\](\$\w+)?$', '', cell)
        stem = re.sub(r'\$\w+$', '', stem)
        points = [self.old.place(c) for c in self.old.cells
                  if c.startswith(stem + '\\[') and self.old.cells[c][0].startswith('sg13g2_sdf')]
        if not points:
            module = cell.rsplit('.', 1)[0] + '.'
            points = [self.old.place(c) for c in self.old.cells
                      if c.startswith(module) and self.old.cells[c][0].startswith('sg13g2_sdf')]
            self.log.append(f'{cell}: no other bits, placed by {len(points)} flops of its module')
            if not points:
                return None
        return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))

    def new_register(self, cell):
        q_pin = [p for p, (d, _) in self.new.pins[cell].items() if d == 'OUTPUT']
        if len(q_pin) != 1:
            raise RuntimeError(f'register {cell} has outputs {q_pin}')
        q_net = self.new.pins[cell][q_pin[0]][1]
        name = self.create_cell(cell, self.scan_flop, anchor=self.siblings_place(cell))
        out = self.new_name(q_net) if q_net in self.old.driver else q_net
        self.created_nets.add(out)
        self.mapped[q_net] = out
        self.connect(name, q_pin[0], out)
        self.new_registers.append(cell)
        return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='dump of the routed database')
    parser.add_argument('--new', required=True, help='dump of the new synthesis')
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--scan-flop', default='sg13g2_sdfrbpq_1')
    parser.add_argument('--buffer', default='sg13g2_buf_1')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--inserted-ports', nargs='*', default=['scan_out*'],
                        help='outputs that layout rewired, not compared')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()
    log = []

    library = read_liberty(args.liberty)
    old = Netlist(args.old)
    new = Netlist(args.new)
    old_values = signatures(old, library, args.seed)
    new_values = signatures(new, library, args.seed)

    # CHANGED SINKS
    changed = []
    added = []
    for cell in new.cells:
        if not is_state_cell(new, library, cell):
            continue
        if cell not in old.cells:
            added.append(cell)
            continue
        for pin, (direction, net) in new.pins[cell].items():
            if direction == 'OUTPUT':
                continue
            old_pin = old.pins[cell].get(pin)
            if old_pin is None:
                raise RuntimeError(f'{cell}/{pin} is not on the routed cell')
            if old_values.get(old_pin[1], 0) != new_values.get(net, 0):
                changed.append((cell, pin))
    for cell in old.cells:
        if is_state_cell(old, library, cell) and cell not in new.cells and cell not in old.fill \
                and library.get(old.cells[cell][0], {'outputs': {'x': None}})['outputs']:
            raise RuntimeError(f'register or macro {cell} is gone from the new netlist')
    for port, (direction, net) in new.ports.items():
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in args.inserted_ports):
            continue
        if direction == 'OUTPUT' and old_values.get(old.ports[port][1], 0) != new_values.get(net, 0):
            changed.append(('', port))

    patch = Patch(old, new, library, old_values, new_values, args.scan_flop, log)

    # CONES OF CHANGED SINKS
    for cell, pin in changed:
        if cell == '':
            raise RuntimeError(f'output port {pin} changed; ports are frozen')
        place = old.place(cell)
        net = patch.map_net(new.pins[cell][pin][1], place)
        patch.disconnections.append((cell, pin))
        patch.connections.append((cell, pin, net))
        patch.fanout[net] = patch.fanout.get(net, 0) + 1
        old_net = old.pins[cell][pin][1]
        patch.fanout[old_net] -= 1

    # NEW REGISTERS AND THEIR CONES
    for cell in added:
        q_net = [n for (d, n) in new.pins[cell].values() if d == 'OUTPUT'][0]
        patch.map_net(q_net, None)
    done = set()
    while True:
        pending = [c for c in patch.new_registers if c not in done]
        if not pending:
            break
        for cell in pending:
            done.add(cell)
            place = patch.anchor[cell]
            for pin, (direction, net) in new.pins[cell].items():
                if direction == 'OUTPUT' or pin in ('CLK', 'RESET_B'):
                    continue
                patch.connect(cell, pin, patch.map_net(net, place))

    # PLACES
    # Each created cell goes to the mean place of the pins on its nets, a register to its vector's other bits
    # where they exist. Clock, reset and scan pins are chosen after that, near the register.
    relax(patch)
    assign_spots(patch, patch.new_registers)
    scan_enable = scan_enable_nets(old)
    for cell in patch.new_registers:
        place = patch.targets[cell]
        for pin in ('CLK', 'RESET_B'):
            net = new.pins[cell][pin][1]
            patch.connect(cell, pin, patch.choose_leaf(new_values[net], pin, place))
        patch.connect(cell, 'SCE', patch.choose_leaf(None, 'SCE', place, candidates=scan_enable))

    # SCAN CHAINS
    chains = scan_chains(old)
    insertions = stitch(patch, chains)

    # DEAD CELLS
    sweep(patch)

    # FANOUT
    split_fanout(patch, args.buffer)
    relax(patch)
    spots = assign_spots(patch, [c for c in patch.created_cells if c not in patch.spots])

    write_tcl(patch, spots, args.tcl)
    write_report(patch, changed, added, chains, insertions, args.report)


def scan_enable_nets(old):
    nets = set()
    for net, loads in old.loads.items():
        if any(p == 'SCE' and c and old.cells[c][0].startswith('sg13g2_sdf') for c, p in loads):
            nets.add(net)
    return sorted(nets)


def scan_chains(old):
    """Scan flop -> (chain port, position), following SCD back through buffers."""
    predecessor = {}
    for cell, (master, *_rest) in old.cells.items():
        if not master.startswith('sg13g2_sdf'):
            continue
        net = old.pins[cell]['SCD'][1]
        while True:
            driver = old.driver.get(net)
            if driver is None:
                raise RuntimeError(f'scan input of {cell} is undriven')
            source, pin = driver
            if source == '':
                predecessor[cell] = ('', pin)
                break
            source_master = old.cells[source][0]
            if source_master.startswith('sg13g2_sdf'):
                predecessor[cell] = (source, pin)
                break
            inputs = [n for (d, n) in old.pins[source].values() if d != 'OUTPUT']
            if len(inputs) != 1:
                raise RuntimeError(f'scan path of {cell} passes {source_master}')
            net = inputs[0]
    successor = {}
    for cell, (source, pin) in predecessor.items():
        successor[source if source else pin] = cell
    chains = {}
    for port in sorted(p for p in old.ports if p.startswith('scan_in')):
        position = 0
        cell = successor.get(port)
        while cell is not None:
            chains[cell] = (port, position)
            position += 1
            cell = successor.get(cell)
    missing = [c for c in predecessor if c not in chains]
    if missing:
        raise RuntimeError(f'{len(missing)} scan flops on no chain, such as {missing[0]}')
    return chains


def stitch(patch, chains):
    """Each new register goes into the chain ahead of the nearest routed flop on its clock net."""
    old = patch.old
    insertions = []
    clocks = {}
    for cell, pin, net in patch.connections:
        if pin == 'CLK' and cell in patch.created_cells:
            clocks[cell] = net
    taken = set()
    for cell in patch.new_registers:
        clock = clocks[cell]
        place = patch.targets[cell]
        candidates = [c for c, p in old.loads.get(clock, []) if p == 'CLK' and c in chains and c not in taken]
        if not candidates:
            candidates = [c for c in chains if c not in taken]
        after = min(candidates, key=lambda c: abs(old.place(c)[0] - place[0]) + abs(old.place(c)[1] - place[1]))
        taken.add(after)
        scan_net = current_pin_net(patch, after, 'SCD')
        patch.connect(cell, 'SCD', scan_net)
        q_net = [n for c, p, n in patch.connections if c == cell and p == 'Q'][0]
        patch.disconnections.append((after, 'SCD'))
        patch.connections.append((after, 'SCD', q_net))
        patch.fanout[q_net] = patch.fanout.get(q_net, 0) + 1
        insertions.append((cell, after, chains[after][0]))
    return insertions


def current_pin_net(patch, cell, pin):
    net = patch.old.pins[cell][pin][1]
    for c, p, n in patch.connections:
        if c == cell and p == pin:
            net = n
    return net


def sweep(patch):
    """Routed cells whose outputs no longer drive anything are removed, back through their inputs."""
    old = patch.old
    loads = {net: set((c, p) for c, p in cells) for net, cells in old.loads.items()}
    for cell, pin in patch.disconnections:
        net = old.pins[cell][pin][1]
        loads[net].discard((cell, pin))
    for cell, pin, net in patch.connections:
        if net in loads and cell in old.cells and pin not in patch.output_pins(cell):
            loads[net].add((cell, pin))
    for cell, pin, net in patch.connections:
        if cell in patch.created_cells and pin not in patch.output_pins(cell):
            loads.setdefault(net, set()).add((cell, pin))
    queue = [old.pins[c][p][1] for c, p in patch.disconnections]
    removed = set()
    while queue:
        net = queue.pop()
        if loads.get(net):
            continue
        driver = old.driver.get(net)
        if driver is None or driver[0] == '' or driver[0] in removed:
            continue
        cell = driver[0]
        if is_state_cell(old, patch.library, cell):
            continue
        outputs = [n for (d, n) in old.pins[cell].values() if d == 'OUTPUT']
        if any(loads.get(n) for n in outputs):
            continue
        removed.add(cell)
        for pin, (direction, input_net) in old.pins[cell].items():
            if direction != 'OUTPUT':
                loads[input_net].discard((cell, pin))
                queue.append(input_net)
    patch.removed = sorted(removed)


def split_fanout(patch, buffer):
    """Nets with more loads than the limit pass their new loads to other routed nets of the same values, nearest
    first, and what is left goes through new buffers."""
    old = patch.old
    loads = collections.defaultdict(list)
    for index, (cell, pin, net) in enumerate(patch.connections):
        if pin not in patch.output_pins(cell):
            loads[net].append(index)
    disconnected = set(patch.disconnections)
    count = {}
    for net in set(loads) | set(old.loads):
        routed = [(c, p) for c, p in old.loads.get(net, []) if (c, p) not in disconnected and c not in patch.removed]
        count[net] = len(routed) + len(loads.get(net, []))
    for net in sorted(loads):
        if count[net] <= MAX_FANOUT:
            continue
        word = patch.old_values.get(net)
        alternatives = [n for n in patch.by_value.get(word, []) if n != net] if net in old.driver else []
        movable = list(loads[net])
        while count[net] > MAX_FANOUT and movable:
            index = movable.pop()
            cell, pin, _ = patch.connections[index]
            place = patch.targets.get(cell) or old.place(cell)
            free = [n for n in alternatives if count.get(n, len(old.loads.get(n, []))) < MAX_FANOUT]
            if not free:
                movable.append(index)
                break
            choice = min(free, key=lambda n: min([manhattan(place, q) for q in patch.net_place(n)] or [0]))
            patch.connections[index] = (cell, pin, choice)
            count[choice] = count.get(choice, len(old.loads.get(choice, []))) + 1
            count[net] -= 1
        if count[net] <= MAX_FANOUT:
            patch.log.append(f'{net}: new loads moved to other nets of the same values')
            continue
        room = MAX_FANOUT - (count[net] - len(movable))
        groups = [movable[i:i + MAX_FANOUT] for i in range(0, len(movable), MAX_FANOUT)]
        if len(groups) > room:
            raise RuntimeError(f'net {net} needs more buffers than it has free loads')
        for group in groups:
            name = patch.create_cell(patch.new_name('fanout_' + net), buffer)
            out = patch.new_name('fanout_' + net + '_out')
            patch.created_nets.add(out)
            patch.connections.append((name, 'A', net))
            patch.connections.append((name, 'X', out))
            patch.targets[name] = None
            for index in group:
                cell, pin, _ = patch.connections[index]
                patch.connections[index] = (cell, pin, out)
        count[net] = count[net] - len(movable) + len(groups)
        patch.log.append(f'{net}: {len(groups)} buffers')


def relax(patch, rounds=40):
    """Each created cell without an anchor moves to the mean of its nets' nearest pins: on a routed net the pin
    nearest the cell, on a new net every other cell's place."""
    old = patch.old
    members = collections.defaultdict(list)
    for cell, pin, net in patch.connections:
        members[net].append(cell)
    routed_points = {}
    for net in members:
        points = []
        driver = old.driver.get(net)
        if driver and driver[0] and driver[0] not in patch.removed:
            points.append(old.place(driver[0]))
        for cell, _ in old.loads.get(net, []):
            if cell and cell not in patch.removed:
                points.append(old.place(cell))
        routed_points[net] = points
    cell_nets = collections.defaultdict(set)
    for cell, pin, net in patch.connections:
        cell_nets[cell].add(net)
    for cell in patch.created_cells:
        anchor = patch.anchor.get(cell)
        if anchor is not None:
            patch.targets[cell] = anchor
    for _ in range(rounds):
        for cell in patch.created_cells:
            if patch.anchor.get(cell) is not None:
                continue
            here = patch.targets.get(cell)
            points = []
            for net in cell_nets[cell]:
                routed = routed_points.get(net, [])
                if routed:
                    points.append(routed[0] if here is None else min(routed, key=lambda q: manhattan(q, here)))
                for other in members[net]:
                    if other != cell and other in patch.created_cells and patch.targets.get(other):
                        points.append(patch.targets[other])
            if points:
                patch.targets[cell] = (sum(p[0] for p in points) // len(points),
                                       sum(p[1] for p in points) // len(points))
    for cell in patch.created_cells:
        if not patch.targets.get(cell):
            raise RuntimeError(f'no place for {cell}')


def tcl_word(text):
    if re.search(r'[{}\s]', text):
        raise RuntimeError(f'name {text!r} cannot be quoted')
    return '{' + text + '}'


def assign_spots(patch, cells):
    """Each cell takes the free run of fill nearest its target; the place is its lower left corner on the site
    grid, and the target moves to the middle of that place."""
    old = patch.old
    if patch.free_rows is None:
        patch.free_rows = free_rows(old)
    rows, ys, site, widths = patch.free_rows
    spots = patch.spots
    for cell in cells:
        width = widths[patch.created_cells[cell]]
        tx, ty = patch.targets[cell]
        tx -= width // 2
        best = None
        for y in sorted(ys, key=lambda y: abs(y - ty)):
            if best is not None and abs(y - ty) > best[0]:
                break
            for index, (x0, x1) in enumerate(rows[y]):
                if x1 - x0 < width:
                    continue
                x = min(max(tx, x0), x1 - width)
                x = x0 + ((x - x0) // site) * site
                cost = abs(x - tx) + abs(y - ty)
                if best is None or cost < best[0]:
                    best = (cost, y, index, x)
        if best is None:
            raise RuntimeError(f'no free run for {cell}')
        cost, y, index, x = best
        x0, x1 = rows[y][index]
        rows[y][index:index + 1] = [r for r in ([x0, x], [x + width, x1]) if r[1] > r[0]]
        spots[cell] = (x, y)
        patch.targets[cell] = (x + width // 2, y)
        patch.anchor[cell] = patch.targets[cell]
        if cost > 50000:
            patch.log.append(f'{cell}: placed {cost / 1000:.1f} um from its target')
    return spots


def free_rows(old):
    widths = {}
    for master, _x, _y, _status, _orient, width in old.cells.values():
        widths[master] = width
    site = min(widths[m] for m in widths if m.startswith('sg13g2_fill_1'))
    rows = collections.defaultdict(list)
    for cell in sorted(old.fill, key=lambda c: (old.cells[c][2], old.cells[c][1])):
        _master, x, y, _status, _orient, width = old.cells[cell]
        runs = rows[y]
        if runs and runs[-1][1] == x:
            runs[-1][1] = x + width
        else:
            runs.append([x, x + width])
    ys = sorted(rows)
    return rows, ys, site, widths


def write_tcl(patch, spots, path):
    with open(path, 'w') as out:
        out.write('# Generated by flow/scripts/eco_patch.py\n')
        out.write('set block [ord::get_db_block]\nset db [ord::get_db]\n')
        for net in sorted(patch.created_nets):
            out.write(f'eco_create_net {tcl_word(net)}\n')
        for cell, master in patch.created_cells.items():
            x, y = spots[cell]
            out.write(f'eco_create_cell {tcl_word(cell)} {master} {x} {y}\n')
        for cell, pin in patch.disconnections:
            out.write(f'eco_disconnect {tcl_word(cell)} {pin}\n')
        for cell, pin, net in patch.connections:
            out.write(f'eco_connect {tcl_word(cell)} {pin} {tcl_word(net)}\n')
        for cell in patch.removed:
            out.write(f'eco_remove_cell {tcl_word(cell)}\n')


def write_report(patch, changed, added, chains, insertions, path):
    masters = collections.Counter(patch.created_cells.values())
    removed = collections.Counter(patch.old.cells[c][0] for c in patch.removed)
    lengths = collections.Counter(port for port, _ in chains.values())
    growth = collections.Counter(port for _, _, port in insertions)
    touched = set(n for _, _, n in patch.connections) | set(patch.old.pins[c][p][1] for c, p in patch.disconnections)
    for cell in patch.removed:
        touched.update(n for (_, n) in patch.old.pins[cell].values())
    report = {
        'changed_sinks': [f'{c}/{p}' for c, p in changed],
        'new_registers': added,
        'cells_added': len(patch.created_cells),
        'cells_added_by_master': dict(sorted(masters.items())),
        'cells_removed': len(patch.removed),
        'cells_removed_by_master': dict(sorted(removed.items())),
        'removed_cells': patch.removed,
        'nets_created': len(patch.created_nets),
        'nets_touched': len(touched),
        'chain_lengths_before': dict(sorted(lengths.items())),
        'chain_growth': dict(sorted(growth.items())),
        'insertions': [{'register': c, 'ahead_of': a, 'chain': p} for c, a, p in insertions],
        'leaf_buffers': {pin.lower(): sorted(c for c in patch.created_cells if c.startswith(f'eco_{pin.lower()}_leaf'))
                         for pin in ('CLK', 'RESET_B', 'SCE')},
        'log': patch.log,
    }
    with open(path, 'w') as out:
        json.dump(report, out, indent=1)
        out.write('\n')
    print(f"eco patch: {len(changed)} changed sinks, {len(added)} new registers, "
          f"{len(patch.created_cells)} cells added, {len(patch.removed)} removed, {len(touched)} nets touched")


if __name__ == '__main__':
    try:
        main()
    except RuntimeError as error:
        print(f'eco patch: {error}', file=sys.stderr)
        sys.exit(1)
