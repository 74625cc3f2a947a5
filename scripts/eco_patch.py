#!/usr/bin/env python3
"""Functional ECO patch: the logic of a new synthesized netlist, built on the
netlist of a routed layout from the nets that the layout already has.

With --reference and --rectify-nets, the patch first rewires the layout at
named nets: each old net (kept by synthesis of the old RTL) is found in the
layout by its values and proved equal by SAT, and its loads move to the new
net's logic. Endpoints still wrong then get the cone of their new function.
Every layout net that the patch reuses for a net of the new netlist, and
every endpoint, is proved equal by SAT with the registers cut (yosys-abc);
a refuted net is not reused again, and an endpoint left unproved is built
again from its cone. The whole patch is then checked on fresh patterns, and
the make stage proves it once more with yosys-abc's cec."""

import argparse
import gzip
import random
import re
import subprocess
import sys
from collections import Counter, defaultdict

sys.setrecursionlimit(100000)


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.functions = {}
        self.buses = {}
        self.clock_pins = set()
        self.kind = 'comb'
        self.state = {}
        self.memory = False
        self.gate = False


LIB_GROUP = re.compile(r'\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{')
LIB_ATTRIBUTE = re.compile(r'\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')


def liberty_lines(path):
    opener = gzip.open if path.endswith('.gz') else open
    pending = ''
    in_comment = False
    with opener(path, 'rt') as handle:
        for line in handle:
            if in_comment or '/*' in line:
                text = ('/*' if in_comment else '') + line
                text = re.sub(r'/\*.*?\*/', '', text)
                in_comment = '/*' in text
                line = text.split('/*')[0]
            if line.rstrip().endswith('\\'):
                pending += line.rstrip()[:-1]
                continue
            line = pending + line
            pending = ''
            if '{' in line or '}' in line or ':' in line:
                yield line


def read_liberty(paths):
    cells = {}
    for path in paths:
        bus_types = {}
        stack = []
        for line in liberty_lines(path):
            group = LIB_GROUP.match(line)
            if group:
                kind, argument = group.group(1), group.group(2).replace('"', '').strip()
                stack.append((kind, argument))
                depth = len(stack)
                if kind == 'cell' and depth == 2:
                    cell = cells[argument] = Cell(argument)
                elif depth == 3 and kind in ('ff', 'latch'):
                    cell.kind = 'flop' if kind == 'ff' else 'latch'
                    cell.state['vars'] = [name.strip() for name in argument.split(',')]
                elif depth == 3 and kind == 'statetable':
                    cell.gate = True
                elif depth == 3 and kind == 'memory':
                    cell.memory = True
                elif depth == 4 and kind == 'pin' and stack[2][0] == 'bus':
                    cell.direction.setdefault(argument, cell.direction.get(stack[2][1]))
            else:
                attribute = LIB_ATTRIBUTE.match(line)
                if attribute and stack:
                    name, value = attribute.group(1), attribute.group(2).strip()
                    top_kind, top_name = stack[-1]
                    depth = len(stack)
                    if depth == 2 and top_kind == 'type' and name in ('bit_from', 'bit_to'):
                        bus_types.setdefault(top_name, {})[name] = int(value)
                    elif depth == 2 and top_kind == 'cell' and name == 'clock_gating_integrated_cell':
                        cell.gate = True
                    elif depth == 3 and top_kind == 'pin':
                        if name == 'direction':
                            cell.direction[top_name] = value
                        elif name == 'function':
                            cell.functions[top_name] = value
                        elif name in ('clock', 'clock_gate_clock_pin') and value == 'true':
                            cell.clock_pins.add(top_name)
                    elif depth == 3 and top_kind == 'bus':
                        if name == 'bus_type' and value in bus_types:
                            bits = bus_types[value]
                            step = -1 if bits['bit_from'] >= bits['bit_to'] else 1
                            cell.buses[top_name] = [f'{top_name}[{index}]' for index in
                                                    range(bits['bit_from'], bits['bit_to'] + step, step)]
                        elif name == 'direction':
                            cell.direction[top_name] = value
                    elif depth == 3 and top_kind in ('ff', 'latch'):
                        cell.state[name] = value
            for _ in range(line.count('}')):
                if stack:
                    stack.pop()

    for cell in cells.values():
        for bus, bits in cell.buses.items():
            for bit in bits:
                cell.direction.setdefault(bit, cell.direction.get(bus))
            cell.direction.pop(bus, None)
        outputs = [pin for pin, direction in cell.direction.items() if direction == 'output']
        if cell.gate:
            cell.kind = 'gate'
        elif cell.kind == 'comb' and (cell.memory or any(pin not in cell.functions for pin in outputs)):
            cell.kind = 'macro'
    return cells


# Boolean functions as Python expressions on bit-parallel integers, with M
# the mask of all patterns

EXPRESSION_TOKEN = re.compile(r"[A-Za-z_][\w\[\]]*|[()!'*&+|^01]")


class Expression:
    def __init__(self, text):
        self.tokens = EXPRESSION_TOKEN.findall(text)
        self.position = 0
        self.names = []
        body = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f'cannot read function "{text}"')
        arguments = ''.join(f', a{index}' for index in range(len(self.names)))
        self.function = eval(f'lambda M{arguments}: {body}')

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        value = self.parse_and()
        while self.peek() in ('+', '|'):
            self.take()
            value = f'({value} | {self.parse_and()})'
        return value

    def parse_and(self):
        value = self.parse_xor()
        while True:
            token = self.peek()
            if token in ('*', '&'):
                self.take()
            elif token is None or token in (')', '+', '|', '^', "'"):
                break
            value = f'({value} & {self.parse_xor()})'
        return value

    def parse_xor(self):
        value = self.parse_unary()
        while self.peek() == '^':
            self.take()
            value = f'({value} ^ {self.parse_unary()})'
        return value

    def parse_unary(self):
        token = self.take()
        if token == '!':
            value = f'(M ^ {self.parse_unary()})'
        elif token == '(':
            value = self.parse_or()
            if self.take() != ')':
                raise ValueError('unbalanced function')
        elif token == '0':
            value = '0'
        elif token == '1':
            value = 'M'
        elif token is None or not re.match(r'[A-Za-z_]', token):
            raise ValueError(f'unexpected {token!r} in function')
        else:
            if token not in self.names:
                self.names.append(token)
            value = f'a{self.names.index(token)}'
        while self.peek() == "'":
            self.take()
            value = f'(M ^ {value})'
        return value


# Structural Verilog

VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-F_xXzZ]+)|(\d+)|(.)",
                           re.S)


class Instance:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self):
        self.module = ''
        self.net_names = []
        self.net_index = {}
        self.ports = {}
        self.port_order = []
        self.port_ranges = {}
        self.instances = []

    def net(self, name):
        if name not in self.net_index:
            self.net_index[name] = len(self.net_names)
            self.net_names.append(name)
        return self.net_index[name]


def tokens_of(text):
    for match in VERILOG_TOKEN.finditer(text):
        escaped, word, based, number, other = match.groups()
        if escaped is not None:
            yield escaped
        elif word is not None:
            yield word
        elif based is not None:
            yield "'" + based
        elif number is not None:
            yield number
        elif other is not None:
            yield other


def read_verilog(path, library):
    tokens = list(tokens_of(open(path).read()))
    netlist = Netlist()
    ranges = {}
    aliases = []
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise ValueError(f'{path}: expected {expected!r}, found {token!r}')
        return token

    def bits_of(name):
        if name in ranges:
            msb, lsb = ranges[name]
            step = -1 if msb >= lsb else 1
            return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]
        return [name]

    def expression():
        token = take()
        if token == '{':
            bits = []
            while True:
                bits += expression()
                if take() == '}':
                    return bits
        if token.startswith("'"):
            size, base, digits = re.fullmatch(r"'(\d+)'([bBhHdD])(\w+)", token).groups()
            value = int(digits.replace('_', ''), {'b': 2, 'h': 16, 'd': 10}[base.lower()])
            return [f"1'b{(value >> index) & 1}" for index in range(int(size) - 1, -1, -1)]
        if tokens[position] == '[':
            take('[')
            high = int(take())
            if tokens[position] == ':':
                take(':')
                low = int(take())
                take(']')
                step = -1 if high >= low else 1
                return [f'{token}[{index}]' for index in range(high, low + step, step)]
            take(']')
            return [f'{token}[{high}]']
        return bits_of(token)

    take('module')
    netlist.module = take()
    while take() != ';':
        pass
    while True:
        token = take()
        if token == 'endmodule':
            break
        if token in ('input', 'output', 'inout', 'wire'):
            declared = None
            if tokens[position] == '[':
                take('[')
                msb = int(take())
                take(':')
                lsb = int(take())
                take(']')
                declared = (msb, lsb)
            while True:
                name = take()
                if declared:
                    ranges[name] = declared
                if token != 'wire':
                    netlist.port_order.append(name)
                    if declared:
                        netlist.port_ranges[name] = declared
                    for bit in bits_of(name):
                        netlist.ports[bit] = (token, netlist.net(bit))
                if take() == ';':
                    break
        elif token == 'assign':
            left = expression()
            take('=')
            right = expression()
            take(';')
            aliases += list(zip(left, right))
        else:
            master = token
            name = take()
            take('(')
            cell = library.get(master)
            pins = {}
            while tokens[position] != ')':
                take('.')
                pin = take()
                take('(')
                bits = expression() if tokens[position] != ')' else []
                take(')')
                if tokens[position] == ',':
                    take(',')
                if not bits:
                    continue
                if cell is not None and pin in cell.buses:
                    pin_bits = cell.buses[pin][-len(bits):]
                elif len(bits) == 1:
                    pin_bits = [pin]
                else:
                    pin_bits = [f'{pin}[{index}]' for index in range(len(bits) - 1, -1, -1)]
                for pin_bit, bit in zip(pin_bits, bits):
                    pins[pin_bit] = netlist.net(bit)
            take(')')
            take(';')
            netlist.instances.append(Instance(name, master, pins))

    # An assign joins two names of one net. The joined net keeps the name
    # that is not a port, which is the router's name for it.
    if aliases:
        parent = list(range(len(netlist.net_names)))

        def find(net):
            while parent[net] != net:
                parent[net] = parent[parent[net]]
                net = parent[net]
            return net

        for left, right in aliases:
            a, b = find(netlist.net(left)), find(netlist.net(right))
            parent.extend(range(len(parent), len(netlist.net_names)))
            if a != b:
                if netlist.net_names[a] in netlist.ports:
                    a, b = b, a
                parent[b] = a
        parent.extend(range(len(parent), len(netlist.net_names)))
        renumber = {}
        names = []
        for net in range(len(netlist.net_names)):
            root = find(net)
            if root not in renumber:
                renumber[root] = len(names)
                names.append(netlist.net_names[root])
        netlist.net_names = names
        netlist.net_index = {}
        for net, name in enumerate(names):
            netlist.net_index.setdefault(name, net)
        old_index = {net: renumber[find(net)] for net in range(len(parent))}
        for bit, (direction, net) in list(netlist.ports.items()):
            netlist.ports[bit] = (direction, old_index[net])
            netlist.net_index.setdefault(bit, old_index[net])
        for instance in netlist.instances:
            instance.pins = {pin: old_index[net] for pin, net in instance.pins.items()}
    return netlist


def verilog_name(name):
    return name if name in ("1'b0", "1'b1") or re.fullmatch(r'[A-Za-z_][\w$]*(\[\d+\])?', name) else f'\\{name} '


def write_verilog(netlist, library, path):
    port_of_net = {}
    for bit, (direction, net) in netlist.ports.items():
        if direction == 'input' or netlist.net_names[net] == bit:
            port_of_net.setdefault(net, bit)
    used = set()
    for instance in netlist.instances:
        used.update(instance.pins.values())
    used.update(net for _, net in netlist.ports.values())

    def reference(net):
        return verilog_name(port_of_net.get(net, netlist.net_names[net]))

    with open(path, 'w') as handle:
        handle.write(f'module {netlist.module} ({", ".join(netlist.port_order)});\n')
        for name in netlist.port_order:
            first_bit = name if name in netlist.ports else f'{name}[{netlist.port_ranges[name][0]}]'
            direction = netlist.ports[first_bit][0]
            declared = netlist.port_ranges.get(name)
            width = f' [{declared[0]}:{declared[1]}]' if declared else ''
            handle.write(f'  {direction}{width} {name};\n')
        for net in sorted(used):
            if net not in port_of_net and netlist.net_names[net] not in ("1'b0", "1'b1"):
                handle.write(f'  wire {verilog_name(netlist.net_names[net])};\n')
        for bit, (direction, net) in sorted(netlist.ports.items()):
            if direction == 'output' and port_of_net.get(net) != bit:
                handle.write(f'  assign {bit} = {reference(net)};\n')
        for instance in netlist.instances:
            buses = library[instance.master].buses
            connections = []
            written = set()
            for pin, net in instance.pins.items():
                bus = pin.split('[')[0]
                if bus in buses:
                    if bus not in written:
                        written.add(bus)
                        bits = [reference(instance.pins[bit]) if bit in instance.pins else "1'b0"
                                for bit in buses[bus]]
                        connections.append(f'.{bus}({{{", ".join(bits)}}})')
                else:
                    connections.append(f'.{pin}({reference(net)})')
            handle.write(f'  {instance.master} {verilog_name(instance.name)} ({", ".join(connections)});\n')
        handle.write('endmodule\n')


# Design: the netlist with its cells' logic, ready to simulate

def register_key(name):
    return name.split('$_')[0]


class Design:
    def __init__(self, netlist, library, ignored_outputs, fixed_inputs):
        self.netlist = netlist
        self.library = library
        nets = len(netlist.net_names)
        self.driver = [None] * nets
        self.loads = [[] for _ in range(nets)]
        self.kind = []
        self.sources = []
        self.endpoints = {}
        self.sequential = []
        self.fixed = {}
        compiled = {}

        def function(text):
            if text not in compiled:
                compiled[text] = Expression(text)
            return compiled[text]

        for value in (0, 1):
            if f"1'b{value}" in netlist.net_index:
                net = netlist.net_index[f"1'b{value}"]
                self.driver[net] = ('const', value)
                self.fixed[net] = value
        for bit, (direction, net) in netlist.ports.items():
            if direction == 'input':
                self.driver[net] = ('port', bit)
                if bit in fixed_inputs:
                    self.fixed[net] = fixed_inputs[bit]
                else:
                    self.sources.append((net, f'port:{bit}', None))
            elif not any(bit.startswith(prefix) for prefix in ignored_outputs):
                self.loads[net].append(('port', bit))
                self.endpoints[f'out:{bit}'] = (net, None, ('port', bit))

        comb = []
        for index, instance in enumerate(netlist.instances):
            cell = library.get(instance.master)
            if cell is None:
                raise SystemExit(f'eco_patch: no Liberty cell {instance.master} for {instance.name}')
            self.kind.append(cell.kind)
            for pin, net in instance.pins.items():
                direction = cell.direction.get(pin)
                if direction == 'output':
                    if self.driver[net] is not None:
                        raise SystemExit(f'eco_patch: net {netlist.net_names[net]} has two drivers')
                    self.driver[net] = ('cell', index, pin)
                elif direction == 'input':
                    self.loads[net].append(('cell', index, pin))
            inputs = [pin for pin in cell.direction if cell.direction[pin] == 'input']
            if cell.kind == 'comb':
                outputs = []
                for pin, text in cell.functions.items():
                    if pin in instance.pins and cell.direction.get(pin) == 'output':
                        expression = function(text)
                        outputs.append((instance.pins[pin], expression.function,
                                        [instance.pins.get(name) for name in expression.names]))
                comb.append((index, outputs))
            elif cell.kind in ('flop', 'latch'):
                key = 'reg:' + register_key(instance.name)
                data_text = cell.state.get('next_state') or cell.state.get('data_in')
                data = function(data_text)
                first = 'D' if 'D' in data.names else data.names[0]
                probe = [1 if name == first else 0 for name in data.names]
                positive = data.function(1, *probe) == 1
                state_vars = cell.state['vars']
                outputs = []
                for pin, text in cell.functions.items():
                    if pin in instance.pins:
                        expression = function(text)
                        outputs.append((instance.pins[pin], expression.function, expression.names))
                self.sequential.append((key, positive, state_vars, outputs))
                self.endpoints[key + ':next'] = (None, (data, [instance.pins.get(name) for name in data.names],
                                                        positive), ('cell', index, first))
                for attribute in ('clear', 'preset'):
                    if attribute in cell.state:
                        for name in function(cell.state[attribute]).names:
                            self.endpoints[f'{key}:{name}'] = (instance.pins.get(name), None,
                                                               ('cell', index, name))
            else:
                for pin in cell.direction:
                    if cell.direction[pin] == 'output' and pin in instance.pins:
                        self.sources.append((instance.pins[pin], f'{cell.kind}:{instance.name}:{pin}', None))
                for pin in inputs:
                    if pin not in cell.clock_pins and pin in instance.pins:
                        self.endpoints[f'{cell.kind}-in:{instance.name}:{pin}'] = (instance.pins[pin], None,
                                                                                   ('cell', index, pin))

        # Combinational cells in order of evaluation
        pending = {}
        waiting = defaultdict(list)
        ready = []
        for index, outputs in comb:
            count = 0
            for net in {net for _, _, arguments in outputs for net in arguments if net is not None}:
                driver = self.driver[net]
                if driver is not None and driver[0] == 'cell' and self.kind[driver[1]] == 'comb':
                    count += 1
                    waiting[driver[1]].append(index)
            pending[index] = count
            if count == 0:
                ready.append(index)
        outputs_of = dict(comb)
        self.program = []
        while ready:
            index = ready.pop()
            for net, evaluate, arguments in outputs_of[index]:
                self.program.append((net, evaluate, arguments))
            for waiter in waiting.get(index, ()):
                pending[waiter] -= 1
                if pending[waiter] == 0:
                    ready.append(waiter)
        looped = [netlist.instances[index].name for index, count in pending.items() if count > 0]
        if looped:
            raise SystemExit(f'eco_patch: combinational loop through {len(looped)} cells, such as {looped[0]}')

    def simulate(self, patterns):
        mask = patterns.mask
        values = [0] * len(self.netlist.net_names)
        for net, value in self.fixed.items():
            values[net] = mask if value else 0
        for net, key, _ in self.sources:
            values[net] = patterns.value(key)
        for key, positive, state_vars, outputs in self.sequential:
            state = patterns.value(key)
            first = state if positive else mask ^ state
            variables = {state_vars[0]: first, state_vars[1]: mask ^ first}
            for net, evaluate, names in outputs:
                values[net] = evaluate(mask, *[variables.get(name, 0) for name in names])
        for net, evaluate, arguments in self.program:
            values[net] = evaluate(mask, *[0 if argument is None else values[argument] for argument in arguments])
        return values

    def endpoint_value(self, key, value_of, mask):
        net, data, _ = self.endpoints[key]
        if data is None:
            return 0 if net is None else value_of(net)
        expression, arguments, positive = data
        value = expression.function(mask, *[0 if net is None else value_of(net) for net in arguments])
        return value if positive else mask ^ value

    def endpoint_nets(self, key):
        net, data, _ = self.endpoints[key]
        return [net for net in (data[1] if data else [net]) if net is not None]

    def endpoint_values(self, values, mask):
        return {key: self.endpoint_value(key, values.__getitem__, mask) for key in self.endpoints}


class Exact:
    """Exact values of a design's nets over every assignment of their free
    variables, where a net has few of them. Two nets that the patterns
    cannot tell apart are compared this way wherever their support allows."""

    def __init__(self, design, limit):
        self.design = design
        self.limit = limit
        self.producer = {net: (evaluate, arguments) for net, evaluate, arguments in design.program}
        self.source = {net: (key, None) for net, key, _ in design.sources}
        for key, positive, state_vars, outputs in design.sequential:
            for net, evaluate, names in outputs:
                self.source[net] = (key, (positive, state_vars, evaluate, names))
        self.supports = {}

    def support(self, net):
        if net in self.supports:
            return self.supports[net]
        found = set()
        seen = set()
        stack = [net]
        while stack and found is not None:
            current = stack.pop()
            if current in seen or current in self.design.fixed:
                continue
            seen.add(current)
            if current in self.source:
                found.add(self.source[current][0])
            elif current in self.producer:
                stack.extend(argument for argument in self.producer[current][1] if argument is not None)
            if len(found) > self.limit or len(seen) > 4000:
                found = None
        self.supports[net] = None if found is None else frozenset(found)
        return self.supports[net]

    def value(self, net, columns, mask, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current in self.design.fixed:
                memo[current] = mask if self.design.fixed[current] else 0
            elif current in self.source:
                key, sequential = self.source[current]
                state = columns[key]
                if sequential is None:
                    memo[current] = state
                else:
                    positive, state_vars, evaluate, names = sequential
                    first = state if positive else mask ^ state
                    variables = {state_vars[0]: first, state_vars[1]: mask ^ first}
                    memo[current] = evaluate(mask, *[variables.get(name, 0) for name in names])
            elif current in self.producer:
                evaluate, arguments = self.producer[current]
                pending = [argument for argument in arguments if argument is not None and argument not in memo]
                if pending:
                    stack.extend(pending)
                    continue
                memo[current] = evaluate(mask, *[0 if argument is None else memo[argument] for argument in arguments])
            else:
                memo[current] = 0
            stack.pop()
        return memo[net]


def truth_columns(keys):
    """A column of the truth table for each variable."""
    width = 1 << len(keys)
    columns = {}
    for index, key in enumerate(keys):
        half = 1 << index
        word = ((1 << half) - 1) << half
        length = 2 * half
        while length < width:
            word |= word << length
            length *= 2
        columns[key] = word
    return columns, (1 << width) - 1


def exact_columns(first, first_nets, second, second_nets):
    supports = [first.support(net) for net in first_nets] + [second.support(net) for net in second_nets]
    if any(support is None for support in supports):
        return None, None
    keys = sorted(set().union(*supports))
    if len(keys) > first.limit:
        return None, None
    return truth_columns(keys)


def exact_nets_equal(target_exact, target_net, layout_exact, layout_net, complement):
    """True or False where both supports are small, else None."""
    columns, mask = exact_columns(target_exact, [target_net], layout_exact, [layout_net])
    if columns is None:
        return None
    value = layout_exact.value(layout_net, columns, mask, {})
    return target_exact.value(target_net, columns, mask, {}) == (mask ^ value if complement else value)


def exact_endpoint_equal(target_exact, layout_exact, key):
    target, layout = target_exact.design, layout_exact.design
    columns, mask = exact_columns(target_exact, target.endpoint_nets(key), layout_exact, layout.endpoint_nets(key))
    if columns is None:
        return None
    target_memo, layout_memo = {}, {}
    return (target.endpoint_value(key, lambda net: target_exact.value(net, columns, mask, target_memo), mask) ==
            layout.endpoint_value(key, lambda net: layout_exact.value(net, columns, mask, layout_memo), mask))


class Patterns:
    """Random values per free variable, the same for both designs. A quarter
    of the patterns are fair and a quarter lean towards 0 or 1, so that wide
    AND and OR trees take both values. In the other half each bus (register
    bits, port or macro pins of one name) holds a small number, a power of
    two, or all ones above a few low bits, so that decoders of addresses,
    states and limits and compares between buses fire too. Each seed gives
    16,384 patterns."""

    GROUPS = (0, 0, 0, 0, -3, 3, -5, 5) + ('bus',) * 8
    WIDTH = 1024

    def __init__(self, seeds, counterexamples=()):
        self.seeds = list(seeds)
        self.counterexamples = list(counterexamples)[-self.WIDTH:]
        groups = len(self.GROUPS) * len(self.seeds) + (1 if self.counterexamples else 0)
        self.mask = (1 << (self.WIDTH * groups)) - 1
        self.cache = {}

    def value(self, key):
        if key not in self.cache:
            bit = re.fullmatch(r'(.*)\[(\d+)\]', key)
            full = (1 << self.WIDTH) - 1
            value = 0
            for seed in self.seeds:
                generator = random.Random(f'{seed}:{key}')
                for group, lean in enumerate(self.GROUPS):
                    word = generator.getrandbits(self.WIDTH)
                    if lean == 'bus':
                        if bit:
                            shape = random.Random(f'{seed}:{group}:{bit.group(1)}')
                            kind, low_bits = shape.choice(('low', 'low', 'high', 'power')), shape.randint(0, 6)
                            index = int(bit.group(2))
                            if kind == 'power':
                                word = full if index == low_bits else 0
                            elif index >= low_bits:
                                word = full if kind == 'high' else 0
                    else:
                        for _ in range(abs(lean) - 1):
                            other = generator.getrandbits(self.WIDTH)
                            word = word & other if lean < 0 else word | other
                    value = (value << self.WIDTH) | word
            if self.counterexamples:
                word = random.Random(f'counterexamples:{key}').getrandbits(self.WIDTH)
                for index, assignment in enumerate(self.counterexamples):
                    if key in assignment:
                        word = (word & ~(1 << index)) | (assignment[key] << index)
                value = (value << self.WIDTH) | word
            self.cache[key] = value
        return self.cache[key]


def popcount(value):
    return bin(value).count('1')


# And-inverter graphs of both designs with their registers cut, for a
# formal check of the patch. Registers, macros and ports are inputs, and
# endpoints are outputs, in the same order in both files.

class Literal:
    def __init__(self, graph, value):
        self.graph = graph
        self.value = value

    def __and__(self, other):
        return Literal(self.graph, self.graph.conjunction(self.value, self.graph.literal(other)))

    def __or__(self, other):
        other = self.graph.literal(other)
        return Literal(self.graph, self.graph.conjunction(self.value ^ 1, other ^ 1) ^ 1)

    def __xor__(self, other):
        other = self.graph.literal(other)
        graph = self.graph
        either = graph.conjunction(graph.conjunction(self.value, other ^ 1) ^ 1,
                                   graph.conjunction(self.value ^ 1, other) ^ 1) ^ 1
        return Literal(graph, either)

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


class Graph:
    def __init__(self, inputs):
        self.count = inputs
        self.ands = []
        self.table = {}

    def literal(self, item):
        return item.value if isinstance(item, Literal) else (1 if item else 0)

    def conjunction(self, first, second):
        if first == 0 or second == 0 or first == second ^ 1:
            return 0
        if first == 1 or first == second:
            return second
        if second == 1:
            return first
        if first < second:
            first, second = second, first
        if (first, second) not in self.table:
            self.count += 1
            self.ands.append((2 * self.count, first, second))
            self.table[(first, second)] = 2 * self.count
        return self.table[(first, second)]


def design_graph(design, input_keys, output_keys):
    graph = Graph(len(input_keys))
    index = {key: position for position, key in enumerate(input_keys)}
    true = Literal(graph, 1)
    nets = {}
    for net, value in design.fixed.items():
        nets[net] = Literal(graph, int(bool(value)))
    for net, key, _ in design.sources:
        nets[net] = Literal(graph, 2 * (index[key] + 1))
    for key, positive, state_vars, outputs in design.sequential:
        state = Literal(graph, 2 * (index[key] + 1))
        first = state if positive else true ^ state
        variables = {state_vars[0]: first, state_vars[1]: true ^ first}
        for net, evaluate, names in outputs:
            nets[net] = evaluate(true, *[variables.get(name, 0) for name in names])
    zero = Literal(graph, 0)
    for net, evaluate, arguments in design.program:
        nets[net] = evaluate(true, *[zero if argument is None else nets.get(argument, zero)
                                     for argument in arguments])
    outputs = [graph.literal(design.endpoint_value(key, lambda net: nets.get(net, zero), true))
               for key in output_keys]
    return graph, outputs


def graph_nets(graph, design, index):
    """Literals of every net of a design, on inputs shared with other designs
    by the keys of registers, ports and macro pins."""
    true = Literal(graph, 1)
    zero = Literal(graph, 0)
    nets = {}
    for net, value in design.fixed.items():
        nets[net] = Literal(graph, int(bool(value)))
    for net, key, _ in design.sources:
        nets[net] = Literal(graph, 2 * (index[key] + 1))
    for key, positive, state_vars, outputs in design.sequential:
        state = Literal(graph, 2 * (index[key] + 1))
        first = state if positive else true ^ state
        variables = {state_vars[0]: first, state_vars[1]: true ^ first}
        for net, evaluate, names in outputs:
            nets[net] = evaluate(true, *[variables.get(name, 0) for name in names])
    for net, evaluate, arguments in design.program:
        nets[net] = evaluate(true, *[zero if argument is None else nets.get(argument, zero)
                                     for argument in arguments])
    return nets


def input_keys(*designs):
    return sorted({key for design in designs for _, key, _ in design.sources}
                  | {entry[0] for design in designs for entry in design.sequential})


def prove_zero(graph, outputs, inputs, folder, conflicts):
    """Which outputs are 0 on every input, each proved by SAT with the
    registers cut. An output that the solver does not settle within the
    conflict limit counts as not proved."""
    if not outputs:
        return []
    miter, result = f'{folder}/pairs.aig', f'{folder}/pairs_proved.aig'
    write_aiger(graph, outputs, inputs, miter)
    command = f'&r {miter}; &sat -a -z -v -C {conflicts}; &w {result}'
    run = subprocess.run(['yosys-abc', '-c', command], capture_output=True, text=True)
    if run.returncode != 0:
        raise SystemExit(f'eco_patch: the proof of net pairs failed to run: {run.stdout[-300:]}{run.stderr[-300:]}')
    calls = dict(re.findall(r'^(Unsat|Sat|Undef)\s+calls\s+(\d+)', run.stdout, re.M))
    print(f'  SAT proof of {len(outputs)} outputs: {calls.get("Unsat", "?")} proved, {calls.get("Sat", "?")} refuted, '
          f'{calls.get("Undef", "?")} undecided at {conflicts} conflicts', flush=True)
    with open(result, 'rb') as handle:
        header = handle.readline().split()
        if header[0] != b'aig' or int(header[4]) != len(outputs):
            raise SystemExit(f'eco_patch: unexpected proof result {result}')
        return [int(handle.readline()) == 0 for _ in outputs]


def write_aiger(graph, outputs, inputs, path):
    def number(value):
        encoded = bytearray()
        while value >= 0x80:
            encoded.append((value & 0x7f) | 0x80)
            value >>= 7
        encoded.append(value)
        return bytes(encoded)

    with open(path, 'wb') as handle:
        handle.write(f'aig {graph.count} {inputs} 0 {len(outputs)} {len(graph.ands)}\n'.encode())
        for output in outputs:
            handle.write(f'{output}\n'.encode())
        for result, first, second in graph.ands:
            handle.write(number(result - first) + number(first - second))


def write_models(target, patched, folder):
    inputs = sorted({key for _, key, _ in target.sources} | {key for _, key, _ in patched.sources}
                    | {entry[0] for entry in target.sequential} | {entry[0] for entry in patched.sequential})
    outputs = sorted(key for key in target.endpoints if key in patched.endpoints)
    for name, design in (('target', target), ('patched', patched)):
        graph, literals = design_graph(design, inputs, outputs)
        write_aiger(graph, literals, len(inputs), f'{folder}/{name}.aig')
    with open(f'{folder}/inputs.txt', 'w') as handle:
        handle.write('\n'.join(inputs) + '\n')
    with open(f'{folder}/outputs.txt', 'w') as handle:
        handle.write('\n'.join(outputs) + '\n')


def read_counterexamples(path):
    found = []
    if path:
        try:
            for line in open(path):
                found.append({key: int(value) for key, value in
                              (item.rsplit('=', 1) for item in line.split())})
        except FileNotFoundError:
            pass
    return found


def add_counterexample(log_path, folder, path):
    """The inputs of a failed formal check, in the variables' names."""
    inputs = open(f'{folder}/inputs.txt').read().split()
    text = open(log_path).read()
    values = re.findall(r"pi(\d+) = 1'h([01])", text)
    failed = []
    if 'Verification failed' in text:
        failed = sorted(set(re.findall(r'po(\d+)', text.split('Verification failed', 1)[1].split('\n', 1)[0])))
    if not values:
        raise SystemExit(f'eco_patch: no counterexample in {log_path}')
    outputs = open(f'{folder}/outputs.txt').read().split()
    for index in failed:
        print(f'formal check: {outputs[int(index)]} differs')
    with open(path, 'a') as handle:
        handle.write(' '.join(f'{inputs[int(index)]}={value}' for index, value in values) + '\n')


# Patch

class Patch:
    def __init__(self, prefix):
        self.prefix = prefix
        self.cells = []
        self.flops = []
        self.nets = []
        self.pins = []
        self.ports = []
        self.removed = []
        self.count = 0

    def new_name(self):
        self.count += 1
        return f'{self.prefix}_{self.count}'


def read_positions(path):
    positions = {}
    inside = False
    for line in open(path):
        if line.startswith('COMPONENTS'):
            inside = True
        elif line.startswith('END COMPONENTS'):
            break
        elif inside:
            match = re.match(r'\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
            if match:
                positions[match.group(1).replace('\\', '')] = (int(match.group(2)), int(match.group(3)))
    return positions


def scan_twin(master):
    match = re.fullmatch(r'DFFHQNx([123])_ASAP7_75t_(R|L|SL)', master)
    return f'SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}' if match else None


def scan_pin(design, load):
    """A scan input, which carries no function while scan_en is 0."""
    if load[0] != 'cell':
        return False
    kind = design.kind[load[1]]
    return (kind == 'flop' and load[2] in ('SI', 'SE')) or kind == 'latch'


class Builder:
    """New logic for nets of the target, on the nets of the patched layout."""

    def __init__(self, layout, layout_values, target, target_values, target_taint, mask, positions, patch,
                 minimum_ones, target_exact, layout_exact, depth_slack=2):
        self.target_exact = target_exact
        self.layout_exact = layout_exact
        self.exact_results = {}
        self.layout = layout
        self.target_taint = target_taint
        self.target = target
        self.library = layout.library
        self.layout_values = layout_values
        self.target_values = target_values
        self.mask = mask
        self.positions = positions
        self.patch = patch
        self.minimum_ones = minimum_ones
        self.memo = {}
        self.banned = set()
        self.banned_layout = set()
        self.reused = []
        self.forced = set()
        self.cost_of = Counter()
        self.endpoint = None
        self.anchor = None
        self.cone = {}

        # Nets by value, without clock nets, nets of no value and nets
        # that only reach scan inputs
        self.clock_nets = set()
        for instance in layout.netlist.instances:
            for pin in self.library[instance.master].clock_pins:
                if pin in instance.pins:
                    self.clock_nets.add(instance.pins[pin])
        # Logic levels from registers and ports. A layout net much deeper
        # than the target's net of the same function is not reused: the
        # target's shallow logic is copied instead, so that a late net of
        # the layout does not lengthen the new paths.
        self.layout_depth = logic_depth(layout)
        self.target_depth = logic_depth(target)
        self.depth_slack = depth_slack
        self.by_value = defaultdict(list)
        for net, value in enumerate(layout_values):
            loads = layout.loads[net]
            if (net in self.clock_nets or layout.driver[net] is None or not self.informative(value)
                    or (loads and all(scan_pin(layout, load) for load in loads))):
                continue
            self.by_value[value].append(net)

    def informative(self, value):
        ones = popcount(value)
        return self.minimum_ones <= ones <= self.mask.bit_length() - self.minimum_ones

    def matchable(self, net):
        """Logic that depends on a new register has no twin in the layout,
        however the patterns make it look, but for the register itself."""
        if not self.informative(self.target_values[net]):
            return False
        driver = self.target.driver[net]
        return net not in self.target_taint or (driver[0] == 'cell' and self.target.kind[driver[1]] != 'comb')

    def start_endpoint(self, name, layout_net):
        """Nets of the endpoint's old fan-in cone by depth, to prefer them."""
        self.endpoint = name
        self.anchor = self.positions.get(name)
        self.cone = {}
        frontier = [layout_net] if layout_net is not None else []
        depth = 0
        while frontier and depth < 24 and len(self.cone) < 20000:
            next_frontier = []
            for net in frontier:
                if net in self.cone:
                    continue
                self.cone[net] = depth
                driver = self.layout.driver[net]
                if driver is not None and driver[0] == 'cell' and self.layout.kind[driver[1]] == 'comb':
                    next_frontier += self.layout.netlist.instances[driver[1]].pins.values()
            frontier = next_frontier
            depth += 1

    def distance(self, net):
        driver = self.layout.driver[net]
        if self.anchor is None or driver is None or driver[0] != 'cell':
            return 0
        position = self.positions.get(self.layout.netlist.instances[driver[1]].name)
        if position is None:
            return 0
        return abs(position[0] - self.anchor[0]) + abs(position[1] - self.anchor[1])

    def match(self, value, avoid, target_net=None):
        """An existing net with this value, or with its complement."""
        for complement, wanted in ((False, value), (True, self.mask ^ value)):
            candidates = [net for net in self.by_value.get(wanted, ()) if net not in avoid]
            candidates.sort(key=lambda net: (self.cone.get(net, 1000), self.distance(net), len(self.layout.loads[net])))
            for net in candidates:
                if target_net is not None and target_net in self.banned:
                    return None, False
                if self.name(net) in self.banned_layout or wanted in self.banned_values():
                    continue
                if target_net is not None and self.layout_depth[net] + complement > \
                        self.target_depth[target_net] + self.depth_slack:
                    continue
                if target_net is None or self.exactly_equal(target_net, net, complement) is not False:
                    return net, complement
        return None, False

    def banned_values(self):
        """Values of layout nets that a proof refuted as a reused net: the
        patterns do not tell apart the nets that share them, so none of
        them is reused."""
        if getattr(self, '_banned_values', None) is None:
            index = self.layout.netlist.net_index
            self._banned_values = set()
            for name in self.banned_layout:
                if name in index:
                    value = self.layout_values[index[name]]
                    self._banned_values |= {value, self.mask ^ value}
        return self._banned_values

    def exactly_equal(self, target_net, layout_net, complement):
        key = (target_net, layout_net, complement)
        if key not in self.exact_results:
            self.exact_results[key] = exact_nets_equal(self.target_exact, target_net, self.layout_exact, layout_net,
                                                       complement)
        return self.exact_results[key]

    def name(self, net):
        return self.layout.netlist.net_names[net]

    def realize(self, net, avoid=frozenset()):
        """A layout net name with the value of the target's net, with new
        cells where no net carries it. Nets in avoid are not used."""
        if net in self.memo and self.memo[net][1] not in avoid:
            return self.memo[net][0]
        value = self.target_values[net]
        result = None
        if self.matchable(net):
            found, complement = self.match(value, avoid, net)
            if found is not None:
                self.reused.append((net, self.name(found), complement))
            if found is not None and not complement:
                result = (self.name(found), found)
            elif found is not None:
                result = (self.new_cell('INVx1_ASAP7_75t_R', {'A': self.name(found)}, ['Y'])['Y'], None)
        if result is None:
            result = (self.copy_driver(net, avoid), None)
        self.memo[net] = result
        return result[0]

    def cost(self, net, avoid, seen):
        """Cells that realize would add for a net, counted without adding."""
        if net in seen or (net in self.memo and self.memo[net][1] not in avoid):
            return 0
        seen.add(net)
        value = self.target_values[net]
        if self.matchable(net):
            found, complement = self.match(value, avoid, net)
            if found is not None:
                return int(complement)
        driver = self.target.driver[net]
        if driver is None or driver[0] != 'cell' or self.target.kind[driver[1]] != 'comb':
            return 0
        instance = self.target.netlist.instances[driver[1]]
        cell = self.library[instance.master]
        return 1 + sum(self.cost(input_net, avoid, seen) for pin, input_net in instance.pins.items()
                       if cell.direction.get(pin) == 'input')

    def new_cell(self, master, inputs, outputs):
        name = self.patch.new_name()
        self.patch.cells.append((name, master, self.endpoint))
        for pin, source in inputs.items():
            self.patch.pins.append((name, pin, source))
        nets = {}
        for pin in outputs:
            nets[pin] = f'{name}_{pin}'
            self.patch.nets.append(nets[pin])
            self.patch.pins.append((name, pin, nets[pin]))
        self.cost_of[self.endpoint] += 1
        return nets

    def copy_driver(self, net, avoid):
        driver = self.target.driver[net]
        netlist = self.target.netlist
        if driver is None:
            raise SystemExit(f'eco_patch: target net {netlist.net_names[net]} has no driver')
        if driver[0] != 'cell':
            raise SystemExit(f'eco_patch: no layout net carries {driver[0]} {driver[1]}')
        _, index, pin = driver
        instance = netlist.instances[index]
        if self.target.kind[index] != 'comb':
            raise SystemExit(f'eco_patch: no layout net carries {instance.name}/{pin}')
        cell = self.library[instance.master]
        inputs = {}
        for input_pin, input_net in instance.pins.items():
            if cell.direction.get(input_pin) == 'input':
                inputs[input_pin] = self.realize(input_net, avoid)
        outputs = [output for output in instance.pins if cell.direction.get(output) == 'output']
        nets = self.new_cell(instance.master, inputs, outputs)
        for output in outputs:
            if output != pin:
                self.memo[instance.pins[output]] = (nets[output], None)
        return nets[pin]


def logic_depth(design):
    """Combinational levels of each net from registers, ports and macros,
    buffers and inverters counted as levels too."""
    depth = [0] * len(design.netlist.net_names)
    for out, _, arguments in design.program:
        depth[out] = 1 + max((depth[argument] for argument in arguments if argument is not None), default=0)
    return depth


def taint(design, sources):
    """Nets whose logic depends on any of the source nets."""
    tainted = set(sources)
    for out, _, arguments in design.program:
        if any(argument in tainted for argument in arguments):
            tainted.add(out)
    return tainted


def find_rectifications(layout, values, layout_taint, target, target_values, target_taint, target_endpoints,
                        layout_endpoints, changed, builder, mask, candidate_limit=400):
    """Nets of the layout whose loads, moved to one net of the target, put
    right several changed endpoints at once, such as the shared select of a
    wide register or the bits of a table's write index. No endpoint that
    they reach, changed or not, may get worse on any pattern."""
    program = layout.program
    readers = defaultdict(list)
    for key in layout.endpoints:
        for net in layout.endpoint_nets(key):
            readers[net].append(key)
    changed_set = set(changed)
    reach = defaultdict(int)
    for index, key in enumerate(changed):
        for net in layout.endpoint_nets(key):
            reach[net] |= 1 << index
    for out, _, arguments in reversed(program):
        bits = reach.get(out)
        if bits:
            for argument in arguments:
                if argument is not None:
                    reach[argument] |= bits
    users = defaultdict(list)
    for position, (out, _, arguments) in enumerate(program):
        for argument in set(arguments):
            users[argument].append(position)

    candidates = [net for net, bits in reach.items()
                  if net not in builder.clock_nets and layout.driver[net] is not None
                  and layout.driver[net][0] != 'const' and popcount(bits) >= 2
                  and builder.informative(values[net])]
    candidates.sort(key=lambda net: -popcount(reach[net]))

    target_cones = {}

    def target_cone(key):
        if key not in target_cones:
            found = set()
            frontier = target.endpoint_nets(key)
            for _ in range(12):
                next_frontier = []
                for net in frontier:
                    if net in found:
                        continue
                    found.add(net)
                    driver = target.driver[net]
                    if driver is not None and driver[0] == 'cell' and target.kind[driver[1]] == 'comb':
                        next_frontier += target.netlist.instances[driver[1]].pins.values()
                frontier = next_frontier
                if len(found) > 4000:
                    break
            target_cones[key] = found
        return target_cones[key]

    def endpoint_tainted(key, tainted):
        return any(net in tainted for net in target.endpoint_nets(key)) if tainted is target_taint else \
            any(net in tainted for net in layout.endpoint_nets(key))

    def fanout(x):
        positions = set()
        affected = {x}
        frontier = [x]
        while frontier and len(positions) < 30000:
            net = frontier.pop()
            for position in users.get(net, ()):
                if position not in positions:
                    positions.add(position)
                    out = program[position][0]
                    if out not in affected:
                        affected.add(out)
                        frontier.append(out)
        return positions, affected

    def forced(substitutions, positions):
        overlay = dict(substitutions)
        for position in sorted(positions):
            out, evaluate, arguments = program[position]
            if out not in substitutions:
                overlay[out] = evaluate(mask, *[overlay[a] if a in overlay else (0 if a is None else values[a])
                                                for a in arguments])
        return lambda net: overlay[net] if net in overlay else values[net]

    def judge(substitutions, positions, keys, tainted_source):
        """Endpoints put right, and whether any got worse or only partly
        right, with the nets forced to the given values. An endpoint that
        the nets change must agree on every pattern afterwards, so that no
        difference is left that fewer patterns would not show."""
        after = forced(substitutions, positions)
        gained = 0
        worse = False
        for key in keys:
            value = layout.endpoint_value(key, after, mask)
            if key not in target_endpoints:
                worse |= value != layout_endpoints[key]
                continue
            before_wrong = layout_endpoints[key] ^ target_endpoints[key]
            after_wrong = value ^ target_endpoints[key]
            worse |= bool(after_wrong & ~before_wrong) or (after_wrong != before_wrong and after_wrong != 0)
            bad_before = key in changed_set
            bad_after = after_wrong != 0 or (
                not tainted_source and endpoint_tainted(key, target_taint)
                and not endpoint_tainted(key, layout_taint))
            worse |= bad_after and not bad_before
            gained += int(bad_before) - int(bad_after)
        return gained, worse

    # Each candidate on its own: the value it would need where only one of
    # its values puts its endpoints right, and the target's net that has it
    singles = []
    for x in candidates[:candidate_limit]:
        positions, affected = fanout(x)
        if len(positions) >= 30000 or any(scan_pin(layout, load) for net in affected for load in layout.loads[net]):
            continue
        keys = {key for net in affected for key in readers.get(net, ())}
        if len(keys & changed_set) < 2:
            continue
        low, high = forced({x: 0}, positions), forced({x: mask}, positions)
        works_low = works_high = mask
        for key in keys:
            wanted = target_endpoints[key] if key in target_endpoints else layout_endpoints[key]
            works_low &= mask ^ layout.endpoint_value(key, low, mask) ^ wanted
            works_high &= mask ^ layout.endpoint_value(key, high, mask) ^ wanted
        care = works_low ^ works_high
        if popcount(care) < 16:
            continue
        required = works_high & care
        needs_taint = any(key in target_endpoints and endpoint_tainted(key, target_taint)
                          and not endpoint_tainted(key, layout_taint) for key in keys)
        cones = [target_cone(key) for key in keys & changed_set]
        best = None
        for net in set().union(*cones):
            if needs_taint and net not in target_taint:
                continue
            value = target_values[net]
            if (value ^ required) & care == 0:
                complement = False
            elif (mask ^ value ^ required) & care == 0:
                complement = True
            else:
                continue
            option = (-sum(net in cone for cone in cones), builder.cost(net, affected, set()) + int(complement),
                      net, complement)
            if best is None or option < best:
                best = option
        if best is not None:
            _, cost, y, complement = best
            singles.append({'x': x, 'y': y, 'complement': complement, 'cost': cost, 'positions': positions,
                            'affected': affected, 'keys': keys,
                            'value': target_values[y] ^ (mask if complement else 0)})

    # Candidates that share changed endpoints are tried together, as the
    # bits of one select bus that change at once. A group is taken where
    # no endpoint it reaches gets worse and it puts right more endpoints
    # than it adds cells; else its members are tried alone.
    parent = list(range(len(singles)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    owner = {}
    for index, single in enumerate(singles):
        for key in single['keys'] & changed_set:
            if key in owner:
                parent[find(index)] = find(owner[key])
            else:
                owner[key] = index
    groups = defaultdict(list)
    for index in range(len(singles)):
        groups[find(index)].append(singles[index])

    accepted = []
    blocked = set()
    for group in sorted(groups.values(), key=lambda members: -len(set().union(*(m['keys'] for m in members)))):
        tries = [group] + ([[member] for member in group] if len(group) > 1 else [])
        for members in tries:
            affected = set().union(*(member['affected'] for member in members))
            if affected & blocked:
                continue
            positions = set().union(*(member['positions'] for member in members))
            keys = set().union(*(member['keys'] for member in members))
            substitutions = {member['x']: member['value'] for member in members}
            tainted_source = any(member['y'] in target_taint for member in members)
            gained, worse = judge(substitutions, positions, keys, tainted_source)
            cost = sum(member['cost'] for member in members)
            if not worse and gained >= 2 and cost < gained:
                for member in members:
                    accepted.append((member['x'], member['y'], member['complement'], affected, gained, cost))
                blocked |= affected
                if members is group:
                    break
    return accepted


def clock_root(design, instance, pin):
    """Port or clock gate behind a clock pin, through buffers and inverters."""
    net = instance.pins.get(pin)
    while net is not None:
        driver = design.driver[net]
        if driver is None:
            return ('none', '')
        if driver[0] == 'port':
            return ('port', driver[1])
        source = design.netlist.instances[driver[1]]
        if re.match(r'(BUF|INV|CKINV|HB\d)', source.master):
            net = next(net for pin, net in source.pins.items()
                       if design.library[source.master].direction.get(pin) == 'input')
            continue
        return ('gate', source.name)
    return ('none', '')


def live_cells(design, dropped_registers):
    """Cells whose outputs reach a kept register, macro, clock gate or port."""
    netlist = design.netlist
    alive = set()
    stack = []
    for index, instance in enumerate(netlist.instances):
        if design.kind[index] != 'comb' and register_key(instance.name) not in dropped_registers:
            alive.add(index)
            stack += instance.pins.values()
    stack += [net for direction, net in netlist.ports.values() if direction == 'output']
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = design.driver[net]
        if driver is not None and driver[0] == 'cell' and driver[1] not in alive:
            alive.add(driver[1])
            stack += netlist.instances[driver[1]].pins.values()
    return alive


def apply_patch(layout_netlist, patch, library):
    """A copy of the layout netlist with the patch applied."""
    netlist = Netlist()
    netlist.module = layout_netlist.module
    netlist.net_names = list(layout_netlist.net_names)
    netlist.net_index = dict(layout_netlist.net_index)
    netlist.ports = dict(layout_netlist.ports)
    netlist.port_order = list(layout_netlist.port_order)
    netlist.port_ranges = dict(layout_netlist.port_ranges)
    removed = set(patch.removed)
    by_name = {}
    for instance in layout_netlist.instances:
        if instance.name not in removed:
            copy = Instance(instance.name, instance.master, dict(instance.pins))
            netlist.instances.append(copy)
            by_name[copy.name] = copy
    for name, master, _ in patch.cells:
        by_name[name] = Instance(name, master, {})
        netlist.instances.append(by_name[name])
    for name, master, _, _ in patch.flops:
        by_name[name] = Instance(name, master, {})
        netlist.instances.append(by_name[name])
    for instance, pin, net in patch.pins:
        by_name[instance].pins[pin] = netlist.net(net)

    # The layout script wires clock, scan enable and scan input of new
    # flops. Here the clock comes from its root and both scan pins from
    # scan_en, which is enough for a comparison in functional mode.
    scan_enable = netlist.ports['scan_en'][1]
    for name, master, (root_kind, root_name), _ in patch.flops:
        pins = by_name[name].pins
        if root_kind == 'port':
            pins['CLK'] = netlist.ports[root_name][1]
        else:
            gate = by_name[root_name]
            pins['CLK'] = next(net for pin, net in gate.pins.items() if library[gate.master].direction[pin] == 'output')
        if 'SE' in library[master].direction:
            pins['SE'] = scan_enable
            pins['SI'] = scan_enable
    for port, net in patch.ports:
        netlist.ports[port] = (netlist.ports[port][0], netlist.net(net))
    return netlist


def tcl_list(items):
    return ' '.join('{' + str(item) + '}' for item in items)


def write_patch(patch, path, layout_path, target_path, summary):
    with open(path, 'w') as handle:
        handle.write(f'# Functional ECO patch\n# layout {layout_path}\n# target {target_path}\n')
        for line in summary:
            handle.write(f'# {line}\n')
        handle.write('\n')
        handle.write('set ::eco_cells {\n')
        for name, master, anchor in patch.cells:
            handle.write(f'  {{{tcl_list([name, master, anchor or ""])}}}\n')
        handle.write('}\n\nset ::eco_flops {\n')
        for name, master, root, anchor in patch.flops:
            handle.write(f'  {{{tcl_list([name, master, root[0], root[1], anchor or ""])}}}\n')
        handle.write('}\n\nset ::eco_nets {\n')
        for net in patch.nets:
            handle.write(f'  {{{net}}}\n')
        handle.write('}\n\nset ::eco_pins {\n')
        for instance, pin, net in patch.pins:
            handle.write(f'  {{{tcl_list([instance, pin, net])}}}\n')
        handle.write('}\n\nset ::eco_ports {\n')
        for port, net in patch.ports:
            handle.write(f'  {{{tcl_list([port, net])}}}\n')
        handle.write('}\n\nset ::eco_removed {\n')
        for instance in patch.removed:
            handle.write(f'  {{{instance}}}\n')
        handle.write('}\n')


def read_patch(path, prefix):
    patch = Patch(prefix)
    section = None
    for line in open(path):
        start = re.match(r'set ::eco_(\w+) \{', line)
        if start:
            section = start.group(1)
            continue
        items = re.findall(r'\{([^{}]*)\}', line)
        if section is None or not items:
            continue
        if section == 'cells':
            patch.cells.append((items[0], items[1], items[2] or None))
        elif section == 'flops':
            patch.flops.append((items[0], items[1], (items[2], items[3]), items[4] or None))
        elif section == 'nets':
            patch.nets.append(items[0])
        elif section == 'pins':
            patch.pins.append(tuple(items))
        elif section == 'ports':
            patch.ports.append(tuple(items))
        elif section == 'removed':
            patch.removed.append(items[0])
    return patch


class Run:
    """The two netlists and their logic, with what the patch is built from."""

    def __init__(self, args):
        self.args = args
        self.library = read_liberty(args.liberty)
        self.fixed = {'scan_en': 0}
        self.layout_netlist = read_verilog(args.layout, self.library)
        self.target_netlist = read_verilog(args.target, self.library)
        self.layout = self.design(self.layout_netlist)
        self.target = self.design(self.target_netlist)
        self.positions = read_positions(args.def_file) if args.def_file else {}
        self.counterexamples = read_counterexamples(args.counterexamples)
        self.reference = None
        self.banned_layout = set()
        self.banned = set()
        self.reused = []
        self.forced = set()
        self.rectify_pairs = []
        if args.reference:
            self.reference = self.design(read_verilog(args.reference, self.library))
            for line in open(args.rectify_nets):
                words = line.split('#')[0].split()
                if words:
                    if len(words) != 2:
                        raise SystemExit(f'eco_patch: {args.rectify_nets}: want an old and a new net name: {line}')
                    self.rectify_pairs.append(tuple(words))

    def design(self, netlist):
        return Design(netlist, self.library, self.args.ignore_output, self.fixed)

    def compare(self, patch, seeds):
        patterns = Patterns(seeds, self.counterexamples)
        patched = self.design(apply_patch(self.layout_netlist, patch, self.library))
        layout_endpoints = patched.endpoint_values(patched.simulate(patterns), patterns.mask)
        target_endpoints = self.target.endpoint_values(self.target.simulate(patterns), patterns.mask)
        differ = sorted(key for key in target_endpoints
                        if key in layout_endpoints and layout_endpoints[key] != target_endpoints[key])
        missing = sorted(key for key in target_endpoints if key not in layout_endpoints)
        return differ, missing

    def directed(self, layout, values, builder, patch, patterns, log):
        """Rewiring at named nets. Each pair names a net of the reference (the
        old RTL synthesized with the net kept) and the net of the target that
        takes its place. Layout nets that carry the old net's function, or its
        complement, are found by their values and each is proved equal by SAT
        with the registers cut; their loads then move to the new net's logic,
        built beside them. Nets that these changes reach are not reused."""
        mask = patterns.mask
        reference, target_netlist = self.reference, self.target_netlist
        reference_values = reference.simulate(patterns)
        by_value = defaultdict(list)
        for net, value in enumerate(values):
            driver = layout.driver[net]
            if driver is not None and driver[0] == 'cell' and net not in builder.clock_nets:
                by_value[value].append(net)
        candidates = []
        for old, new in self.rectify_pairs:
            old_net = reference.netlist.net_index.get(old)
            new_net = target_netlist.net_index.get(new)
            if old_net is None or new_net is None:
                raise SystemExit(f'eco_patch: no net {old if old_net is None else new} in the '
                                 f'{"reference" if old_net is None else "target"}')
            value = reference_values[old_net]
            if not builder.informative(value):
                log.append(f'named net {old} left out: the patterns do not tell it from a constant')
                continue
            for complement, wanted in ((False, value), (True, mask ^ value)):
                candidates += [(old, new, old_net, new_net, net, complement) for net in by_value.get(wanted, ())]

        keys = input_keys(layout, reference)
        index = {key: position for position, key in enumerate(keys)}
        graph = Graph(len(keys))
        layout_literals = graph_nets(graph, layout, index)
        reference_literals = graph_nets(graph, reference, index)
        outputs = [graph.literal(reference_literals[old_net] ^ layout_literals[net] ^ complement)
                   for _, _, old_net, _, net, complement in candidates]
        proved = prove_zero(graph, outputs, len(keys), self.args.models, self.args.conflicts)
        found = [candidate for candidate, ok in zip(candidates, proved) if ok]

        # A buffered or inverted copy of a found net follows it
        found_nets = {net: complement for _, _, _, _, net, complement in found}
        netlist = layout.netlist

        def copy_of_found(net, complement):
            driver = layout.driver[net]
            instance = netlist.instances[driver[1]]
            kind = re.match(r'(BUF|INV|HB\d)', instance.master)
            if not kind:
                return False
            source = next(net for pin, net in instance.pins.items()
                          if self.library[instance.master].direction.get(pin) == 'input')
            inverted = kind.group(1) == 'INV'
            return source in found_nets and found_nets[source] == complement ^ inverted

        roots = [candidate for candidate in found if not copy_of_found(candidate[4], candidate[5])]
        users = defaultdict(list)
        for out, _, arguments in layout.program:
            for argument in arguments:
                if argument is not None:
                    users[argument].append(out)
        affected = set()
        stack = [candidate[4] for candidate in roots]
        while stack:
            net = stack.pop()
            if net not in affected:
                affected.add(net)
                stack += users.get(net, ())
        for old, new, _, new_net, net, complement in roots:
            builder.start_endpoint(f'net {old}', None)
            source = builder.realize(new_net, affected)
            if complement:
                source = builder.new_cell('INVx1_ASAP7_75t_R', {'A': source}, ['Y'])['Y']
            for load in layout.loads[net]:
                if load[0] == 'port':
                    patch.ports.append((load[1], source))
                else:
                    patch.pins.append((netlist.instances[load[1]].name, load[2], source))
            log.append(f'loads of {netlist.net_names[net]} ({"the complement of " if complement else ""}{old}, '
                       f'{len(layout.loads[net])} loads) moved to {new} ({builder.cost_of[builder.endpoint]} new cells)')
        missing = sorted({old for old, _ in self.rectify_pairs} - {candidate[0] for candidate in roots})
        log.append(f'named nets: {len(self.rectify_pairs)}, candidates {len(candidates)}, proved {len(found)}, '
                   f'rewired {len(roots)}; with no layout net: {", ".join(missing) or "none"}')

    def build(self, seeds):
        """The patch on the given patterns: new registers first, then the
        shared nets that put many endpoints right, then the new function's
        cone at each endpoint still wrong."""
        library = self.library
        layout_netlist, target_netlist, target = self.layout_netlist, self.target_netlist, self.target
        patterns = Patterns(seeds, self.counterexamples)
        mask = patterns.mask
        patch = Patch(self.args.prefix)
        log = []

        layout_registers = {register_key(layout_netlist.instances[index].name)
                            for index, kind in enumerate(self.layout.kind) if kind in ('flop', 'latch')}
        for index, kind in enumerate(target.kind):
            instance = target_netlist.instances[index]
            if kind not in ('flop', 'latch') or register_key(instance.name) in layout_registers:
                continue
            master = scan_twin(instance.master)
            root = clock_root(target, instance, 'CLK')
            if master is None or root[0] == 'none' or root[1] == 'tck':
                master = instance.master
            for pin in instance.pins:
                if library[instance.master].direction.get(pin) == 'output':
                    net = f'{self.args.prefix}_{register_key(instance.name)}_{pin}'.translate(
                        str.maketrans('[].', '___'))
                    patch.nets.append(net)
                    patch.pins.append((instance.name, pin, net))
            patch.flops.append((instance.name, master, root, None))

        target_values = target.simulate(patterns)
        target_endpoints = target.endpoint_values(target_values, mask)
        new_outputs = [net for index, kind in enumerate(target.kind) if kind in ('flop', 'latch')
                       and register_key(target_netlist.instances[index].name) not in layout_registers
                       for pin, net in target_netlist.instances[index].pins.items()
                       if library[target_netlist.instances[index].master].direction.get(pin) == 'output']
        target_taint = taint(target, new_outputs)
        target_exact = Exact(target, self.args.exact_limit)
        new_flop_names = {name for name, _, _, _ in patch.flops}
        costs = Counter()
        first_changed = None
        builders = []
        for round_index in range(8):
            netlist = apply_patch(layout_netlist, patch, library)
            layout = self.design(netlist)
            values = layout.simulate(patterns)
            layout_endpoints = layout.endpoint_values(values, mask)
            layout_taint = taint(layout, [net for instance in netlist.instances if instance.name in new_flop_names
                                          for pin, net in instance.pins.items()
                                          if library[instance.master].direction.get(pin) == 'output'])

            # An endpoint that depends on a new register in the target must
            # do so in the layout too, even where no pattern shows it, and
            # one of few free variables must agree on all their values.
            layout_exact = Exact(layout, self.args.exact_limit)
            changed = []
            cone_round = round_index == (1 if self.rectify_pairs else 0)
            for key in sorted(target_endpoints):
                if key not in layout_endpoints:
                    continue
                if layout_endpoints[key] != target_endpoints[key] or (cone_round and key in self.forced):
                    changed.append(key)
                elif any(net in target_taint for net in target.endpoint_nets(key)):
                    if not any(net in layout_taint for net in layout.endpoint_nets(key)):
                        changed.append(key)
                elif exact_endpoint_equal(target_exact, layout_exact, key) is False:
                    changed.append(key)
            if first_changed is None:
                first_changed = [key for key in changed if not key.startswith(tuple(
                    f'reg:{register_key(name)}:' for name, _, _, _ in patch.flops))]
            if not changed:
                break
            builder = Builder(layout, values, target, target_values, target_taint, mask, self.positions, patch,
                              self.args.minimum_ones, target_exact, layout_exact, self.args.depth_slack)
            builder.banned = self.banned
            builder.banned_layout = self.banned_layout
            builders.append(builder)

            if round_index == 0 and self.rectify_pairs:
                self.directed(layout, values, builder, patch, patterns, log)
                continue
            fixes = []
            if round_index < 6 and self.args.rectify and not self.rectify_pairs:
                fixes = find_rectifications(layout, values, layout_taint, target, target_values, target_taint,
                                            target_endpoints, layout_endpoints, changed, builder, mask)
            if fixes:
                for x, y, complement, affected, fixed, cost in fixes:
                    builder.start_endpoint(f'shared net {netlist.net_names[x]}', None)
                    source = builder.realize(y, affected)
                    if complement:
                        source = builder.new_cell('INVx1_ASAP7_75t_R', {'A': source}, ['Y'])['Y']
                    for load in layout.loads[x]:
                        if load[0] == 'port':
                            patch.ports.append((load[1], source))
                        else:
                            patch.pins.append((netlist.instances[load[1]].name, load[2], source))
                    log.append(f'round {round_index}: loads of {netlist.net_names[x]} moved to '
                               f'{"the complement of " if complement else ""}{target_netlist.net_names[y]} '
                               f'({builder.cost_of[builder.endpoint]} new cells), {fixed} endpoints put right')
                continue

            for key in changed:
                net, data, where = target.endpoints[key]
                if data is not None:
                    net = target_netlist.instances[where[1]].pins.get(where[2])
                _, _, layout_where = layout.endpoints[key]
                if layout_where[0] == 'port':
                    owner = layout_where[1]
                    old_net = netlist.ports[owner][1]
                else:
                    owner = netlist.instances[layout_where[1]].name
                    old_net = netlist.instances[layout_where[1]].pins.get(layout_where[2])
                if net is None:
                    continue
                builder.start_endpoint(owner, old_net)
                source = builder.realize(net)
                if layout_where[0] == 'port':
                    patch.ports.append((owner, source))
                else:
                    patch.pins.append((owner, layout_where[2], source))
            costs.update(builder.cost_of)
            groups = Counter(re.sub(r'\[\d+\]', '[*]', register_key(key.split(':')[1])) for key in changed)
            log.append(f'round {round_index}: {len(changed)} endpoints get the cone of their new function: ' +
                       ', '.join(f'{group} {count}' for group, count in groups.most_common()))
        else:
            raise SystemExit('eco_patch: endpoints still differ after the last round')

        # New cells that later rounds left without loads go again, and
        # cells of the layout that reach nothing now are removed.
        dropped = {register_key(name) for name in layout_registers} - {
            register_key(target_netlist.instances[index].name)
            for index, kind in enumerate(target.kind) if kind in ('flop', 'latch')}
        dropped = {key for key in dropped if not key.startswith('scan_lockup')}
        final = self.design(apply_patch(layout_netlist, patch, library))
        alive = {final.netlist.instances[index].name for index in live_cells(final, dropped)}
        dead_new = {name for name, _, _ in patch.cells if name not in alive}
        patch.cells = [cell for cell in patch.cells if cell[0] not in dead_new]
        patch.pins = [pin for pin in patch.pins if pin[0] not in dead_new]
        used = {net for _, _, net in patch.pins} | {net for _, net in patch.ports}
        patch.nets = [net for net in patch.nets if net in used]
        before = live_cells(self.layout, set())
        patch.removed = [layout_netlist.instances[index].name for index in sorted(before)
                         if layout_netlist.instances[index].name not in alive]
        removed = set(patch.removed)
        patch.pins = [pin for pin in patch.pins if pin[0] not in removed]
        used = {net for _, _, net in patch.pins} | {net for _, net in patch.ports}
        patch.nets = [net for net in patch.nets if net in used]
        self.reused = [item for builder in builders for item in builder.reused]
        return patch, first_changed, costs, log

    def prove_reuse(self, patch):
        """Layout nets that the patch reuses for nets of the target and that
        SAT does not prove equal to them, with the registers cut."""
        patched = self.design(apply_patch(self.layout_netlist, patch, self.library))
        keys = input_keys(patched, self.target)
        index = {key: position for position, key in enumerate(keys)}
        graph = Graph(len(keys))
        patched_literals = graph_nets(graph, patched, index)
        target_literals = graph_nets(graph, self.target, index)
        pairs = sorted(set(self.reused))
        outputs = []
        for target_net, name, complement in pairs:
            net = patched.netlist.net_index[name]
            outputs.append(graph.literal(target_literals[target_net] ^ patched_literals[net] ^ complement))
        true, zero = Literal(graph, 1), Literal(graph, 0)
        endpoints = sorted(key for key in self.target.endpoints if key in patched.endpoints)
        for key in endpoints:
            outputs.append(graph.literal(
                self.target.endpoint_value(key, lambda net: target_literals.get(net, zero), true)
                ^ patched.endpoint_value(key, lambda net: patched_literals.get(net, zero), true)))
        proved = prove_zero(graph, outputs, len(keys), self.args.models, self.args.conflicts)
        unproved_pairs = [pair for pair, ok in zip(pairs, proved) if not ok]
        unproved_endpoints = [key for key, ok in zip(endpoints, proved[len(pairs):]) if not ok]
        return len(pairs), unproved_pairs, unproved_endpoints


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--layout', help='netlist of the routed layout')
    parser.add_argument('--target', help='synthesized netlist of the new release')
    parser.add_argument('--liberty', nargs='+', help='Liberty files of the cells and macros')
    parser.add_argument('--def', dest='def_file', help='DEF of the layout, for the places of its cells')
    parser.add_argument('--patch', help='patch to write (Tcl data)')
    parser.add_argument('--models', help='folder for the register-cut models of target and patched layout')
    parser.add_argument('--counterexamples', help='counterexamples of earlier formal checks, one a line')
    parser.add_argument('--add-counterexample', metavar='LOG',
                        help='only add the counterexample of a failed formal check to the file')
    parser.add_argument('--check', action='store_true', help='only check the given patch')
    parser.add_argument('--patched-netlist', help='netlist of the patched layout to write')
    parser.add_argument('--prefix', default='eco11', help='prefix of new cell and net names')
    parser.add_argument('--ignore-output', action='append', default=['scan_out'],
                        help='output ports left out of the comparison (prefix)')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--refinements', type=int, default=2,
                        help='rounds that add the patterns of a failed check and build again')
    parser.add_argument('--no-rectify', dest='rectify', action='store_false',
                        help='rebuild every changed endpoint from its own cone')
    parser.add_argument('--exact-limit', type=int, default=20,
                        help='nets with at most this many free variables are compared over all their values')
    parser.add_argument('--minimum-ones', type=int, default=32,
                        help='a net is matched by value only if it has this many ones and zeros')
    parser.add_argument('--reference', help='netlist of the old RTL with the named nets kept')
    parser.add_argument('--rectify-nets', help='pairs of net names: old in the reference, new in the target')
    parser.add_argument('--depth-slack', type=int, default=2,
                        help='a layout net is reused only if it is at most this many levels deeper than the '
                             'target net it stands for')
    parser.add_argument('--reuse-rounds', type=int, default=6,
                        help='rounds of building again without the reused nets that the proof refutes')
    parser.add_argument('--conflicts', type=int, default=100000,
                        help='conflict limit of the SAT proof of each net pair')
    args = parser.parse_args()
    if args.add_counterexample:
        add_counterexample(args.add_counterexample, args.models, args.counterexamples)
        return 0
    if not (args.layout and args.target and args.liberty and args.patch):
        parser.error('--layout, --target, --liberty and --patch are needed')

    run = Run(args)
    print(f'layout: {len(run.layout_netlist.instances)} cells, {len(run.layout.endpoints)} endpoints; '
          f'target: {len(run.target_netlist.instances)} cells, {len(run.target.endpoints)} endpoints')

    # Build on the patterns of the seeds so far, check on a fresh seed, and
    # build again with that seed's patterns where the check fails. Shared
    # nets are only judged on the patterns, so where their patch keeps
    # failing, every changed endpoint gets its own cone instead.
    check_seed = args.seed + 1000
    if args.check:
        patch = read_patch(args.patch, args.prefix)
    else:
        seeds = [args.seed]
        attempts = [args.rectify] * (args.refinements + 1) + [False] * (args.refinements + 1 if args.rectify else 0)
        for rectify in attempts:
            run.args.rectify = rectify
            last_endpoints = None
            for proof_round in range(args.reuse_rounds):
                patch, changed, costs, log = run.build(seeds)
                count, unproved, endpoints = run.prove_reuse(patch)
                print(f'reused nets: {count}, not proved equal: {len(unproved)}; endpoints not proved equal: '
                      f'{len(endpoints)}{" such as " + ", ".join(endpoints[:3]) if endpoints else ""}')
                for target_net, name, complement in unproved[:10]:
                    print(f'  not proved: {"the complement of " if complement else ""}layout net {name} for '
                          f'{run.target_netlist.net_names[target_net]}')
                if not unproved and (not endpoints or endpoints == last_endpoints):
                    if endpoints:
                        print('eco_patch: rebuilding these endpoints left them unproved; the formal check '
                              'of the whole patch decides')
                    break
                last_endpoints = endpoints
                run.banned |= {target_net for target_net, _, _ in unproved}
                run.banned_layout |= {name for _, name, _ in unproved}
                run.forced |= set(endpoints)
            else:
                print('eco_patch: nets or endpoints still not proved after the last round; the formal check '
                      'of the whole patch decides')
            differ, missing = run.compare(patch, [check_seed])
            print(f'build on {len(seeds)} seeds{"" if rectify else " without shared nets"}: {len(changed)} endpoints '
                  f'changed, {len(patch.cells)} cells and {len(patch.flops)} flops added, {len(patch.removed)} '
                  f'removed; {len(differ)} endpoints differ on seed {check_seed}')
            if not differ and not missing:
                break
            seeds.append(check_seed)
            check_seed += 1
        removed = set(patch.removed)
        summary = [f'endpoints changed: {len(changed)}, new registers: {len(patch.flops)}',
                   f'cells added: {len(patch.cells)}, flops added: {len(patch.flops)}, cells removed: {len(removed)}',
                   *log]
        write_patch(patch, args.patch, args.layout, args.target, summary)
        for line in summary:
            print(line)
        for title, masters in (
                ('cells added', Counter(master for _, master, _ in patch.cells)),
                ('flops added', Counter(master for _, master, _, _ in patch.flops)),
                ('cells removed', Counter(instance.master for instance in run.layout_netlist.instances
                                          if instance.name in removed))):
            print(f'{title} by kind: ' + ', '.join(f'{master} {count}' for master, count in masters.most_common()))
        groups = Counter(re.sub(r'\[\d+\]', '[*]', register_key(key.split(':')[1])) for key in changed)
        print('changed endpoints by register or pin group: ' +
              ', '.join(f'{group} {count}' for group, count in groups.most_common(20)))
        print('costliest endpoints: ' + ', '.join(f'{name} {count}' for name, count in costs.most_common(12)))

    # Check: the patched layout against the target on fresh patterns
    differ, missing = run.compare(patch, [check_seed + 100])
    patched_netlist = apply_patch(run.layout_netlist, patch, run.library)
    if args.patched_netlist:
        write_verilog(patched_netlist, run.library, args.patched_netlist)
    if args.models:
        write_models(run.target, run.design(patched_netlist), args.models)
    count = len(run.target.endpoints)
    if differ or missing:
        for key in (differ + missing)[:20]:
            print(f'MISMATCH {key}')
        print(f'eco_patch: check FAILED, {len(differ)} endpoints differ and {len(missing)} are missing of {count}')
        return 1
    print(f'eco_patch: check passed, {count} endpoints equal on {Patterns([0]).mask.bit_length()} new patterns')
    return 0


if __name__ == '__main__':
    sys.exit(main())
