#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesized one.

Registers of the new netlist whose next state differs from the routed
netlist's, and registers that it lacks, are the changed registers. Their
fan-in cones are copied from the new netlist until they reach a net that the
routed netlist already carries. Nets are matched by random simulation with
register outputs, macro outputs and ports as free inputs, so a match is only
a candidate: the equivalence check of the patched netlist is the proof.
"""

import argparse
import fnmatch
import random
import re
import sys

import numpy

WORDS = 64
MASK = numpy.uint64(0xFFFFFFFFFFFFFFFF)


# liberty functions

def liberty_cells(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        end = start
        while depth:
            char = text[end]
            if char == '{':
                depth += 1
            elif char == '}':
                depth -= 1
            end += 1
        body = text[start:end]
        sequential = re.search(r'\b(ff|latch|statetable)\s*\(', body) is not None
        pins = {}
        for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*[^{}]*?\bdirection\s*:\s*"?(\w+)"?', body):
            pins[bus.group(1) + '[]'] = (bus.group(2), None)
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_start = pin.end()
            depth = 1
            pin_end = pin_start
            while depth:
                char = body[pin_end]
                if char == '{':
                    depth += 1
                elif char == '}':
                    depth -= 1
                pin_end += 1
            pin_body = body[pin_start:pin_end]
            direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', pin_body)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else 'input',
                                  function.group(1) if function else None)
        cells[name] = {'sequential': sequential, 'pins': pins}
    return cells


def compile_function(expression, inputs):
    tokens = re.findall(r'[A-Za-z_]\w*|[!()*&+|^\']|[01]', expression)
    python = []
    for token in tokens:
        if token == '!':
            python.append('~')
        elif token in ('*', '&'):
            python.append('&')
        elif token in ('+', '|'):
            python.append('|')
        elif token == '^':
            python.append('^')
        elif token in ('(', ')'):
            python.append(token)
        elif token == '1':
            python.append('ONES')
        elif token == '0':
            python.append('ZEROS')
        elif token in inputs:
            python.append(f'v["{token}"]')
        else:
            raise ValueError(f'function {expression!r} names {token}')
    return compile(' '.join(python), expression, 'eval')


# structural verilog

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;', re.S | re.M)
CONNECTION = re.compile(r'\.(\\\S+\s|\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^\s(){}]+)?\s*\)')
NET = re.compile(r'\\\S+\s|[^\s{},]+')
PORT = re.compile(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;', re.M)


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(';') + 1:]
    ports = {}
    for direction, msb, lsb, name in PORT.findall(body):
        name = clean(name)
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f'{name}[{bit}]'] = direction
        else:
            ports[name] = direction
    instances = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ('module', 'input', 'output', 'inout', 'wire', 'assign'):
            continue
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            pin = clean(pin)
            if net.startswith('{'):
                bits = [clean(bit) for bit in NET.findall(net[1:-1])]
                for index, bit in enumerate(reversed(bits)):
                    connections[f'{pin}[{index}]'] = bit
            elif net:
                connections[pin] = clean(net)
        instances[clean(name)] = (master, connections)
    if 'assign' in re.findall(r'^\s*(assign)\b', body, re.M):
        raise SystemExit(f'{path}: assign statements are not read')
    return ports, instances


class Netlist:
    def __init__(self, path, cells, held):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (master, connections) in self.instances.items():
            pins = cells.get(master, {'pins': {}})['pins']
            for pin, net in connections.items():
                direction = pins.get(pin, pins.get(re.sub(r'\[\d+\]$', '[]', pin), ('unknown', None)))[0]
                if master not in cells:
                    raise SystemExit(f'{path}: no Liberty for {master} ({name})')
                if direction == 'unknown':
                    raise SystemExit(f'{path}: {master} has no pin {pin}')
                if direction == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.held = held
        self.values = {}

    def is_register(self, name):
        master = self.instances[name][0]
        return master in self.cells and self.cells[master]['sequential']

    def leaf_value(self, key):
        state = random.Random(key)
        return numpy.array([state.getrandbits(64) for _ in range(WORDS)], dtype=numpy.uint64)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.held:
                self.values[current] = ONES.copy() if self.held[current] else ZEROS.copy()
                stack.pop()
                continue
            if current not in self.driver:
                if current in self.ports:
                    self.values[current] = self.leaf_value('port ' + current)
                else:
                    self.values[current] = ZEROS.copy()
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, connections = self.instances[name]
            cell = self.cells.get(master)
            if cell['sequential'] or pin not in cell['pins'] or cell['pins'][pin][1] is None:
                self.values[current] = self.leaf_value(f'leaf {name} {pin}')
                stack.pop()
                continue
            inputs = [p for p, (d, _) in cell['pins'].items() if d == 'input']
            missing = [connections[p] for p in inputs if p in connections and connections[p] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            values = {p: self.values[connections[p]] if p in connections else ZEROS for p in inputs}
            self.values[current] = eval(function_code(master, pin, cell), {'ONES': ONES, 'ZEROS': ZEROS}, {'v': values})
            stack.pop()
        return self.values[net]


ONES = numpy.full(WORDS, MASK, dtype=numpy.uint64)
ZEROS = numpy.zeros(WORDS, dtype=numpy.uint64)
FUNCTIONS = {}


def function_code(master, pin, cell):
    key = (master, pin)
    if key not in FUNCTIONS:
        inputs = [p for p, (d, _) in cell['pins'].items() if d == 'input']
        FUNCTIONS[key] = compile_function(cell['pins'][pin][1], inputs)
    return FUNCTIONS[key]


def signature(values):
    return values.tobytes()


def degenerate(values):
    ones = sum(bin(int(word)).count('1') for word in values)
    return ones < 8 or ones > WORDS * 64 - 8


def register_pins(netlist, name):
    """data pins of a register, with the functional data pin named D"""
    master, connections = netlist.instances[name]
    cell = netlist.cells[master]
    pins = {}
    for pin, (direction, _) in cell['pins'].items():
        if direction != 'input' or pin in ('SCD', 'SCE', 'CLK', 'GATE'):
            continue
        if pin in connections:
            pins[pin] = connections[pin]
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--new', required=True, help='resynthesized netlist')
    parser.add_argument('--routed', required=True, help='netlist of the routed database')
    parser.add_argument('--liberty', required=True, action='append')
    parser.add_argument('--chains', required=True, help='scan chain list of the routed database')
    parser.add_argument('--hold', action='append', default=[], help='PORT=VALUE held in both netlists')
    parser.add_argument('--prefix', default='eco1')
    parser.add_argument('--spares', default=None, help='name pattern of spare cells, which the new netlist lacks')
    parser.add_argument('--output', required=True, help='patch as Tcl data')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        cells.update(liberty_cells(path))
    held = {}
    for item in args.hold:
        port, value = item.split('=')
        held[port] = int(value)

    new = Netlist(args.new, cells, held)
    routed = Netlist(args.routed, cells, held)

    domains = {}
    for line in open(args.chains):
        fields = line.rstrip('\n').split('\t')
        if len(fields) == 5 and fields[0].isdigit():
            domains[fields[2]] = fields[4]

    # routed nets by signature
    by_signature = {}
    for net in list(routed.driver) + [p for p in routed.ports if routed.ports[p] == 'input']:
        values = routed.value(net)
        by_signature.setdefault(signature(values), []).append(net)

    # changed and added registers
    changed = []
    added = []
    for name in sorted(new.instances):
        if not new.is_register(name):
            continue
        if name not in routed.instances:
            added.append(name)
            continue
        if not routed.is_register(name):
            raise SystemExit(f'{name} is a register only in the new netlist')
        new_pins = register_pins(new, name)
        routed_pins = register_pins(routed, name)
        if set(new_pins) != set(routed_pins):
            raise SystemExit(f'{name}: pins {sorted(new_pins)} against {sorted(routed_pins)}')
        for pin in new_pins:
            if signature(new.value(new_pins[pin])) != signature(routed.value(routed_pins[pin])):
                changed.append((name, pin))
    removed_registers = sorted(name for name in routed.instances
                               if routed.is_register(name) and name not in new.instances
                               and name in domains and not name.startswith('scan_lockup_')
                               and not (args.spares and fnmatch.fnmatchcase(name, args.spares)))
    if removed_registers:
        raise SystemExit(f'registers removed by the change are not handled: {removed_registers[:5]}')

    # clocks of added registers: the routed clock nets of registers on the same new clock net
    clock_siblings = {}
    for name in added:
        clock = new.instances[name][1]['CLK']
        siblings = [load for load, pin in new.loads.get(clock, [])
                    if pin == 'CLK' and load in routed.instances and load in domains]
        if not siblings:
            raise SystemExit(f'{name}: no routed register shares its clock {clock}')
        clock_siblings[name] = siblings

    # cones
    instances = []
    connections = []
    net_names = {}
    copied = {}
    counter = [0]

    def new_net_for(net):
        """the routed candidates of a new net, or the name of a net that the patch adds"""
        driver = new.driver.get(net)
        if driver and driver[0] in added:
            return ('new', net)
        values = new.value(net)
        if not degenerate(values) or net in new.held or driver is None:
            candidates = by_signature.get(signature(values))
            if candidates:
                return ('old', candidates)
        if driver is None:
            raise SystemExit(f'net {net} has no driver and no match in the routed netlist')
        name, pin = driver
        if name not in copied:
            master, pins = new.instances[name]
            cell = cells.get(master)
            if cell is None or cell['sequential']:
                raise SystemExit(f'{net}: cone reaches {name} ({master}), which the routed netlist lacks')
            counter[0] += 1
            copy = f'{args.prefix}_{counter[0]}'
            copied[name] = copy
            instances.append((copy, master, name))
            for input_pin, (direction, _) in cell['pins'].items():
                if direction == 'input' and input_pin in pins:
                    connections.append((copy, input_pin) + new_net_for(pins[input_pin]))
            for output_pin, (direction, _) in cell['pins'].items():
                if direction == 'output' and output_pin in pins:
                    connections.append((copy, output_pin, 'new', pins[output_pin]))
        return ('new', net)

    rewired = []
    for name, pin in changed:
        net = new.instances[name][1][pin]
        rewired.append((name, pin) + new_net_for(net))
    for name in added:
        master, pins = new.instances[name]
        instances.append((name, master, name))
        for pin, net in pins.items():
            if pin == 'CLK':
                continue
            direction = cells[master]['pins'][pin][0]
            if direction == 'output':
                connections.append((name, pin, 'new', net))
            else:
                connections.append((name, pin) + new_net_for(net))

    # Tcl data
    def tcl_list(items):
        return '{' + ' '.join('{' + str(item) + '}' for item in items) + '}'

    with open(args.output, 'w') as out:
        out.write('# written by scripts/eco_patch.py\n')
        out.write('set eco_instances {\n')
        for copy, master, origin in instances:
            out.write(f'    {{{copy} {master} {{{origin}}}}}\n')
        out.write('}\n')
        out.write('set eco_connections {\n')
        for inst, pin, kind, target in connections:
            if kind == 'old':
                target = tcl_list(target)
            else:
                target = '{' + target + '}'
            out.write(f'    {{{{{inst}}} {pin} {kind} {target}}}\n')
        out.write('}\n')
        out.write('set eco_rewired {\n')
        for inst, pin, kind, target in rewired:
            if kind == 'old':
                target = tcl_list(target)
            else:
                target = '{' + target + '}'
            out.write(f'    {{{{{inst}}} {pin} {kind} {target}}}\n')
        out.write('}\n')
        out.write('set eco_clocks {\n')
        for name in added:
            siblings = clock_siblings[name]
            domain = domains[siblings[0]]
            out.write(f'    {{{{{name}}} {domain} {tcl_list(siblings)}}}\n')
        out.write('}\n')

    with open(args.report, 'w') as out:
        out.write(f'added registers: {len(added)}\n')
        for name in added:
            out.write(f'  {name}\n')
        out.write(f'changed register pins: {len(changed)}\n')
        for name, pin in changed:
            out.write(f'  {name}/{pin}\n')
        out.write(f'copied gates: {len(instances) - len(added)}\n')
        for copy, master, origin in instances:
            if copy != origin:
                out.write(f'  {copy} {master} from {origin}\n')
    print(open(args.report).read())


if __name__ == '__main__':
    sys.exit(main())
