#!/usr/bin/env python3
"""Functional patch of the routed netlist from the resynthesized RTL.

Usage: eco_cones.py BASE.v NEW.v LIBERTY_DIR OUT_DIR

Both netlists are simulated with the same values on every register, macro
output and input port. A register, clock gate, macro or output port whose
input differs between them gets the new netlist's fan-in cone, which stops
at every net that already exists in the routed netlist with the same value.
Each such stop is then proved equal by z3 on both cones. OUT_DIR gets
patch.tcl (the edits, for flow/eco1.tcl) and patch.txt (what changed).
"""

import gzip
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1

# sequential cells and their data pins
FLOP = re.compile(r'^(DFFHQN|SDFH|DFFASRHQN|DFFLQN)x')
GATE = re.compile(r'^ICGx')
TIE = {'TIEHIx1_ASAP7_75t_L': MASK, 'TIELOx1_ASAP7_75t_L': 0,
       'TIEHIx1_ASAP7_75t_R': MASK, 'TIELOx1_ASAP7_75t_R': 0,
       'TIEHIx1_ASAP7_75t_SL': MASK, 'TIELOx1_ASAP7_75t_SL': 0}
FLOP_DATA = ('D', 'SETN', 'RESETN')
GATE_DATA = ('ENA', 'SE')


def register(name):
    """A register's own name, without the cell suffix that synthesis gives it."""
    return re.sub(r'\$_[A-Z0-9_]+_$', '', name)


# liberty functions
def read_liberty(folder):
    functions = {}
    outputs = {}
    for entry in sorted(os.listdir(folder)):
        if 'FAKE' in entry or not ('_SS_' in entry or entry.startswith('fakeregfile')):
            continue
        path = os.path.join(folder, entry)
        opener = gzip.open if entry.endswith('.gz') else open
        with opener(path, 'rt') as stream:
            cell = None
            pin = None
            direction = None
            for line in stream:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    direction = None
                    continue
                match = re.match(r'\s*direction\s*:\s*(\w+)', line)
                if match and cell:
                    direction = match.group(1)
                    if direction == 'output':
                        outputs[cell].add(pin)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and direction == 'output':
                    functions[(cell, pin)] = match.group(1)
    # the buffer macro's read data is its only output bus
    outputs.setdefault('fakeregfile_128x64', set()).add('rdata_out')
    return functions, outputs


def compile_function(text):
    """A Liberty function as a Python expression over bit vectors."""
    tokens = re.findall(r'[A-Za-z_]\w*|[!()*+&|^\']', text)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == '!':
            return f'(M ^ {primary()})'
        if token == '(':
            value = disjunction()
            position += 1
        else:
            value = f'v["{token}"]'
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            value = f'(M ^ {value})'
        return value

    def conjunction():
        nonlocal position
        value = primary()
        while position < len(tokens) and (tokens[position] in '*&' or re.match(r'[A-Za-z_(!]', tokens[position])):
            if tokens[position] in '*&':
                position += 1
            value = f'({value} & {primary()})'
        return value

    def exclusive():
        nonlocal position
        value = conjunction()
        while position < len(tokens) and tokens[position] == '^':
            position += 1
            value = f'({value} ^ {conjunction()})'
        return value

    def disjunction():
        nonlocal position
        value = exclusive()
        while position < len(tokens) and tokens[position] in '+|':
            position += 1
            value = f'({value} | {exclusive()})'
        return value

    expression = disjunction()
    if position != len(tokens):
        raise ValueError(f'unparsed function {text}')
    return expression


# netlists
TOKEN = re.compile(r"\\\S+|\d+'[bhd][0-9a-fA-FxzXZ_]+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*(?::\s*\d+\s*)?\])?|[{},]")


class Module:
    def __init__(self, name, text, path):
        self.name = name
        self.ports = []
        self.direction = {}
        self.widths = {}
        self.cells = []
        for statement in statements(text):
            head = statement.split(None, 1)
            if not head:
                continue
            if head[0] in ('input', 'output', 'wire', 'reg', 'inout'):
                self.declare(head[0], head[1] if len(head) > 1 else '')
            elif head[0] == 'assign':
                raise ValueError(f'{path}: assign statements are not read: {statement[:80]}')
            else:
                match = re.match(r'(\\\S+|\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, flags=re.S)
                if not match:
                    raise ValueError(f'{path}: unread statement {statement[:80]}')
                master, instance, connections = match.groups()
                pins = {}
                for pin, expression in re.findall(r'\.(\w+)\s*\(((?:[^()]|\\\S+)*)\)', connections):
                    pins[pin] = expression.strip()
                self.cells.append((master.lstrip('\\'), instance.lstrip('\\'), pins))

    def declare(self, kind, text):
        match = re.match(r'\s*\[(\d+):(\d+)\]\s*(.*)', text, flags=re.S)
        names = match.group(3) if match else text
        for name in [part.strip().lstrip('\\') for part in names.split(',') if part.strip()]:
            if match:
                self.widths[name] = (int(match.group(1)), int(match.group(2)))
            if kind in ('input', 'output', 'inout'):
                self.direction[name] = kind
                self.ports.append(name)

    def bits(self, name):
        """Bits of a declared name, most significant first."""
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f'{name}[{index}]' for index in range(high, low + step, step)]
        return [name]

    def expression(self, text):
        """Bits of a connection, most significant first; constants as 1'b0 and 1'b1."""
        result = []
        for token in TOKEN.findall(text):
            if token in '{},':
                continue
            if token.startswith('\\'):
                result.append(token[1:])
                continue
            match = re.match(r"(\d+)'([bhd])(\S+)", token)
            if match:
                width = int(match.group(1))
                value = int(match.group(3).replace('_', ''), {'b': 2, 'h': 16, 'd': 10}[match.group(2)])
                result.extend(f"1'b{value >> index & 1}" for index in range(width - 1, -1, -1))
                continue
            match = re.match(r'([A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]', token)
            if match:
                name, first, last = match.group(1), int(match.group(2)), match.group(3)
                if last is None:
                    result.append(f'{name}[{first}]')
                else:
                    last = int(last)
                    step = -1 if first >= last else 1
                    result.extend(f'{name}[{index}]' for index in range(first, last + step, step))
                continue
            result.extend(self.bits(token))
        return result


def statements(body):
    current = []
    escaped = False
    for character in body:
        if escaped:
            current.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == '\\':
            escaped = True
            current.append(character)
            continue
        if character == ';':
            yield ''.join(current).strip()
            current = []
        else:
            current.append(character)


class Netlist:
    """A flat view of a structural netlist: cells by hierarchical name, pins to net names."""

    def __init__(self, path, top):
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'\(\*.*?\*\)', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        modules = {}
        for match in re.finditer(r'\bmodule\s+(\\\S+|\w+)\s*(\(.*?\))?\s*;(.*?)\bendmodule', text, flags=re.S):
            name = match.group(1).lstrip('\\')
            modules[name] = Module(name, match.group(3), path)
        self.modules = modules
        root = modules[top]
        self.inputs = [bit for port in root.ports if root.direction[port] == 'input' for bit in root.bits(port)]
        self.outputs = [bit for port in root.ports if root.direction[port] == 'output' for bit in root.bits(port)]
        self.cells = {}
        self.flatten(root, '', {})
        self.drivers = {}
        self.loads = defaultdict(list)

    def flatten(self, module, prefix, outside):
        def net(bit):
            if bit.startswith("1'b"):
                return bit
            if bit in outside:
                return outside[bit]
            return prefix + bit

        for master, instance, pins in module.cells:
            if master in self.modules:
                child = self.modules[master]
                binding = {}
                for port in child.ports:
                    if port not in pins:
                        continue
                    inner = child.bits(port)
                    outer = module.expression(pins[port])
                    if len(inner) != len(outer):
                        raise ValueError(f'{instance}.{port}: {len(inner)} bits against {len(outer)}')
                    for a, b in zip(inner, outer):
                        binding[a] = net(b)
                self.flatten(child, f'{prefix}{instance}/', binding)
            else:
                connected = {}
                for pin, expression in pins.items():
                    bits = module.expression(expression)
                    if len(bits) == 1 and '[' not in pin:
                        connected[pin] = net(bits[0])
                    else:
                        for index, bit in enumerate(bits):
                            connected[f'{pin}[{len(bits) - 1 - index}]'] = net(bit)
                self.cells[prefix + instance] = (master, connected)

    def connect(self, outputs):
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net.startswith("1'b"):
                    continue
                if pin in outputs.get(master, ()) or pin.split('[')[0] in outputs.get(master, ()):
                    if net in self.drivers:
                        raise ValueError(f'net {net} has two drivers')
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def kind(master):
    if FLOP.match(master):
        return 'flop'
    if GATE.match(master):
        return 'gate'
    if master.startswith('fakeregfile'):
        return 'macro'
    if master in TIE:
        return 'tie'
    return 'logic'


def constant(net):
    match = re.match(r"1'b([01])$", net)
    return None if not match else (MASK if match.group(1) == '1' else 0)


def sources(netlist, seeds):
    """Values of every net that no logic cell drives: registers, macros, ports, ties."""
    values = {}
    for port in netlist.inputs:
        values[port] = seeds(('port', port))
    for name, (master, pins) in netlist.cells.items():
        what = kind(master)
        if what == 'flop':
            state = seeds(('register', register(name)))
            for pin, net in pins.items():
                if pin == 'QN':
                    values[net] = MASK ^ state
                elif pin == 'Q':
                    values[net] = state
        elif what == 'macro':
            for pin, net in pins.items():
                if (name, pin) == netlist.drivers.get(net):
                    values[net] = seeds(('macro', f'{name}/{pin}'))
        elif what == 'tie':
            for pin, net in pins.items():
                values[net] = TIE[master]
        elif what == 'gate':
            for pin, net in pins.items():
                if (name, pin) == netlist.drivers.get(net):
                    values[net] = seeds(('clock', f'{name}/{pin}'))
    return values


def simulate(netlist, functions, values):
    compiled = {}
    order = []
    pending = {}
    users = defaultdict(list)
    for name, (master, pins) in netlist.cells.items():
        if kind(master) != 'logic':
            continue
        inputs = [net for pin, net in pins.items() if (name, pin) != netlist.drivers.get(net)]
        missing = [net for net in inputs if net not in values and constant(net) is None]
        pending[name] = len(missing)
        for net in missing:
            users[net].append(name)
        if not missing:
            order.append(name)
    while order:
        name = order.pop()
        master, pins = netlist.cells[name]
        v = {'M': MASK}
        for pin, net in pins.items():
            if (name, pin) != netlist.drivers.get(net):
                v[pin] = values[net] if net in values else constant(net)
        for pin, net in pins.items():
            if (name, pin) == netlist.drivers.get(net):
                key = (master, pin)
                if key not in compiled:
                    compiled[key] = compile(compile_function(functions[key]), str(key), 'eval')
                values[net] = eval(compiled[key], {}, {'v': v, 'M': MASK})
                for user in users.pop(net, []):
                    pending[user] -= 1
                    if pending[user] == 0:
                        order.append(user)
    stuck = [name for name, count in pending.items() if count > 0]
    if stuck:
        raise ValueError(f'{len(stuck)} logic cells never evaluated (a loop or an undriven net), first {stuck[0]}')
    return values


def endpoints(netlist):
    """Inputs that hold next state: register and gate data pins, macro inputs, output ports."""
    points = {}
    for name, (master, pins) in netlist.cells.items():
        what = kind(master)
        for pin, net in pins.items():
            if what == 'flop' and pin in FLOP_DATA:
                points[('register', register(name), pin)] = net
            elif what == 'gate' and pin in GATE_DATA:
                points[('gate', name, pin)] = net
            elif what == 'macro' and (name, pin) != netlist.drivers.get(net) and pin not in ('clk',):
                points[('macro', name, pin)] = net
    for port in netlist.outputs:
        if not port.startswith('scan_out'):
            points[('port', port, '')] = port
    return points


def verilog_function(text):
    return compile_function(text).replace('M ^ ', '~').replace('v["', '').replace('"]', '')


def source_key(netlist, net):
    """The shared name of a net that no logic cell drives, with its polarity."""
    if net in netlist.inputs:
        return ('port', net), False
    driver = netlist.drivers.get(net)
    if driver is None:
        return None, False
    name, pin = driver
    master = netlist.cells[name][0]
    what = kind(master)
    if what == 'flop':
        return ('register', register(name)), pin == 'QN'
    if what == 'macro':
        return ('macro', f'{name}/{pin}'), False
    if what == 'gate':
        return ('clock', f'{name}/{pin}'), False
    return None, False


def module_text(title, netlist, functions, pairs, side, sources_named, prefix):
    """One netlist's cones of the given nets as a combinational module."""
    names = {}
    lines = []
    needed = []
    stack = [pair[side] for pair in pairs]
    visited = set()
    while stack:
        net = stack.pop()
        if net in visited or net.startswith("1'b"):
            continue
        visited.add(net)
        key, inverted = source_key(netlist, net)
        if key is not None:
            needed.append(('source', net, key, inverted))
            continue
        driver = netlist.drivers.get(net)
        if driver is None:
            raise ValueError(f'{title}: net {net} has no driver')
        name, pin = driver
        master, pins = netlist.cells[name]
        if kind(master) == 'tie':
            needed.append(('tie', net, TIE[master] != 0, None))
            continue
        needed.append(('cell', net, name, pin))
        for other_pin, other_net in pins.items():
            if (name, other_pin) != driver:
                stack.append(other_net)

    def identifier(net):
        if net.startswith("1'b"):
            return net
        if net not in names:
            names[net] = f'{prefix}{len(names)}'
        return names[net]

    for entry in needed:
        what, net = entry[0], entry[1]
        if what == 'source':
            key, inverted = entry[2], entry[3]
            lines.append(f'  assign {identifier(net)} = {"~" if inverted else ""}{sources_named[key]};')
        elif what == 'tie':
            lines.append(f"  assign {identifier(net)} = 1'b{1 if entry[2] else 0};")
        else:
            name, pin = entry[2], entry[3]
            master, pins = netlist.cells[name]
            expression = verilog_function(functions[(master, pin)])
            for other_pin in sorted(pins, key=len, reverse=True):
                expression = re.sub(rf'\b{other_pin}\b', identifier(pins[other_pin]), expression)
            lines.append(f'  assign {identifier(net)} = {expression};')
    for index, pair in enumerate(pairs):
        inverted = pair[2] and side == 1
        lines.append(f'  assign p{index} = {"~" if inverted else ""}{identifier(pair[side])};')
    wires = [f'  wire {name};' for name in names.values()]
    inputs = [f'  input {name};' for name in sources_named.values()]
    outputs = [f'  output p{index};' for index in range(len(pairs))]
    ports = ', '.join(list(sources_named.values()) + [f'p{index}' for index in range(len(pairs))])
    return '\n'.join([f'module {title}({ports});'] + inputs + outputs + wires + lines + ['endmodule', ''])


def prove(base, new, functions, pairs, out, label):
    """Indices of the pairs (routed net, new net, inverted) that yosys cannot prove equal."""
    if not pairs:
        return set()
    sources_named = {}
    for netlist, side in ((base, 0), (new, 1)):
        stack = [pair[side] for pair in pairs]
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited or net.startswith("1'b"):
                continue
            visited.add(net)
            key, inverted = source_key(netlist, net)
            if key is not None:
                sources_named.setdefault(key, f's{len(sources_named)}')
                continue
            driver = netlist.drivers.get(net)
            if driver is None:
                continue
            name, pin = driver
            for other_pin, other_net in netlist.cells[name][1].items():
                if (name, other_pin) != driver:
                    stack.append(other_net)
    path = os.path.join(out, f'proof_{label}.v')
    sources = list(sources_named.values())
    differences = [f'd{index}' for index in range(len(pairs))]
    with open(path, 'w') as stream:
        stream.write(module_text('routed', base, functions, pairs, 0, sources_named, 'o'))
        stream.write(module_text('patched', new, functions, pairs, 1, sources_named, 'w'))
        stream.write(f'module miter({", ".join(sources + differences)});\n')
        stream.writelines(f'  input {name};\n' for name in sources)
        stream.writelines(f'  output {name};\n' for name in differences)
        stream.writelines(f'  wire r{index};\n  wire q{index};\n' for index in range(len(pairs)))
        connections = [f'.{name}({name})' for name in sources]
        stream.write(f'  routed routed_cone({", ".join(connections + [f".p{index}(r{index})" for index in range(len(pairs))])});\n')
        stream.write(f'  patched patched_cone({", ".join(connections + [f".p{index}(q{index})" for index in range(len(pairs))])});\n')
        stream.writelines(f'  assign d{index} = r{index} ^ q{index};\n' for index in range(len(pairs)))
        stream.write('endmodule\n')

    # abc's sat sweep merges only nodes that it proves equal, so a difference
    # that it proves zero is an equal pair, and anything else counts as changed
    result_path = os.path.join(out, f'proof_{label}_result.v')
    log = os.path.join(out, f'proof_{label}.log')
    script = (f'read_verilog {path}; hierarchy -top miter; flatten; opt_clean; techmap; opt -fast; '
              f'abc -script +strash;fraig,-C,5000;; opt_clean; write_verilog -noattr {result_path}')
    if os.path.exists(result_path):
        os.remove(result_path)
    result = subprocess.run(['yosys', '-q', '-l', log, '-p', script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(result_path):
        raise RuntimeError(f'eco_cones: the proof of {label} did not run, see {log}')
    text = open(result_path).read()
    assigned = {}
    for match in re.finditer(r'^\s*assign (d\d+) = (.*);$', text, flags=re.M):
        if match.group(1) in assigned:
            raise RuntimeError(f'eco_cones: {match.group(1)} is assigned twice in {result_path}')
        assigned[match.group(1)] = match.group(2).strip()
    unproven = set()
    for index, name in enumerate(differences):
        if name not in assigned:
            raise RuntimeError(f'eco_cones: {name} is not assigned in {result_path}')
        if assigned[name] not in ("1'h0", "1'b0"):
            unproven.add(index)
    return unproven


def main():
    base_path, new_path, liberty, out = sys.argv[1:5]
    os.makedirs(out, exist_ok=True)
    functions, outputs = read_liberty(liberty)

    base = Netlist(base_path, 'rdu')
    new = Netlist(new_path, 'rdu')
    base.connect(outputs)
    new.connect(outputs)

    # registers that synthesis left unnamed are numbered in the order that it
    # made them, so the n-th of the new netlist is the n-th of the routed one
    def unnamed(netlist):
        names = [name for name, (master, pins) in netlist.cells.items()
                 if kind(master) == 'flop' and re.fullmatch(r'_\d+_', name)]
        return sorted(names, key=lambda name: int(name.strip('_')))
    base_unnamed = unnamed(base)
    new_unnamed = unnamed(new)
    if len(base_unnamed) != len(new_unnamed):
        raise ValueError(f'{len(base_unnamed)} unnamed registers in the routed netlist, {len(new_unnamed)} in the new one')
    alias = dict(zip(new_unnamed, base_unnamed))
    for name, (master, pins) in new.cells.items():
        if kind(master) in ('logic', 'tie'):
            alias[name] = 'new/' + name
    new.cells = {alias.get(name, name): cell for name, cell in new.cells.items()}
    new.drivers = {net: (alias.get(name, name), pin) for net, (name, pin) in new.drivers.items()}
    new.loads = defaultdict(list, {net: [(alias.get(name, name), pin) for name, pin in loads] for net, loads in new.loads.items()})

    # one seed stream for both netlists, so that a source of one name has one value
    generator = random.Random(20261226)
    seeded = {}
    buses = {}

    def seeds(key):
        if key not in seeded:
            seeded[key] = generator.getrandbits(PATTERNS)
        return seeded[key]

    # a bus takes small values in a quarter of the patterns, so that an
    # address decode of a few bits is reached often enough to be compared
    names = set()
    for netlist in (base, new):
        for port in netlist.inputs:
            names.add(('port', port))
        for name, (master, pins) in netlist.cells.items():
            if kind(master) == 'flop':
                names.add(('register', register(name)))
    for key in sorted(names):
        match = re.match(r'(.*)\[(\d+)\]$', key[1])
        if match:
            buses.setdefault((key[0], match.group(1)), []).append((int(match.group(2)), key))
    small = generator.getrandbits(PATTERNS) & generator.getrandbits(PATTERNS)
    for (what, bus), bits in sorted(buses.items()):
        values = [generator.randrange(64) for _ in range(PATTERNS)]
        for index, key in bits:
            word = seeds(key)
            forced = 0
            if index < 6:
                forced = sum(1 << pattern for pattern in range(PATTERNS) if values[pattern] >> index & 1)
            seeded[key] = (word & ~small) | (forced & small)

    base_values = simulate(base, functions, sources(base, seeds))
    new_values = simulate(new, functions, sources(new, seeds))

    # compare every endpoint of both netlists
    base_points = endpoints(base)
    new_points = endpoints(new)

    # a register whose cell gains or loses an asynchronous set or reset is
    # replaced whole, with its data input patched like a changed one
    def data_pins(netlist):
        pins = defaultdict(set)
        for name, (master, cell_pins) in netlist.cells.items():
            if kind(master) == 'flop':
                pins[register(name)] = {pin for pin in cell_pins if pin in FLOP_DATA}
        return pins
    base_pins = data_pins(base)
    new_pins = data_pins(new)
    replaced = sorted(name for name in new_pins if name in base_pins and new_pins[name] != base_pins[name])
    for name in replaced:
        if 'D' not in new_pins[name]:
            raise ValueError(f'replaced register {name} has no data pin')
        for pin in base_pins[name]:
            base_points.pop(('register', name, pin), None)
    replaced_keys = {('register', name, 'D') for name in replaced}
    print(f'eco_cones: {len(replaced)} registers change their cell: {" ".join(replaced)}')

    changed = []
    added = []
    removed = []
    for key, net in sorted(new_points.items()):
        value = new_values.get(net, constant(net))
        if key in replaced_keys:
            continue
        if key not in base_points:
            added.append(key)
            continue
        old = base_values.get(base_points[key], constant(base_points[key]))
        if value != old:
            changed.append(key)
    for key in sorted(base_points):
        if key not in new_points and key[0] == 'register':
            removed.append(key)

    print(f'eco_cones: {len(base.cells)} cells in the routed netlist, {len(new.cells)} in the new one')
    print(f'eco_cones: by simulation, {len(changed)} endpoints changed, {len(added)} added, {len(removed)} removed')
    if removed:
        raise ValueError(f'registers removed: {removed[:5]}')

    # every endpoint that simulation found equal is proved equal
    common = [key for key in sorted(new_points) if key in base_points and key not in changed and key not in replaced_keys]
    unproven = prove(base, new, functions, [(base_points[key], new_points[key], False) for key in common], out, 'endpoints')
    late = [common[index] for index in unproven]
    print(f'eco_cones: {len(common) - len(late)} endpoints proved equal, {len(late)} not, which join the changed ones')
    changed += late

    # candidate stops: routed nets by value, and by inverted value
    by_value = defaultdict(list)
    for net, value in base_values.items():
        if net.startswith("1'b"):
            continue
        ones = bin(value).count('1')
        if ones < 16 or ones > PATTERNS - 16:
            continue
        by_value[value].append(net)

    # a stop goes to the least loaded of the equal nets, so that the patch's
    # loads spread over the buffer tree that the flow built for the value,
    # and never behind a hold buffer, which would delay the new path
    taken = defaultdict(int)

    def preference(net):
        driver = base.drivers.get(net)
        held = driver is not None and driver[0].startswith('hold')
        return (held, len(base.loads[net]) + taken[net], net)

    new_register_nets = {}
    for name, (master, pins) in new.cells.items():
        if kind(master) == 'flop':
            for pin, net in pins.items():
                if pin in ('Q', 'QN'):
                    new_register_nets[net] = (name, pin)

    base_register_nets = {}
    for name, (master, pins) in base.cells.items():
        if kind(master) == 'flop':
            for pin, net in pins.items():
                if pin in ('Q', 'QN'):
                    base_register_nets[(register(name), pin)] = net

    proved = set()
    added_registers = {register(key[1]) for key in added if key[0] == 'register'}
    refused = set()
    while True:
        stops = {}
        patch = []
        seen = set()
        trial = []
        taken.clear()

        def visit(net):
            if net in seen or net in stops:
                return
            if net.startswith("1'b"):
                stops[net] = ('constant', net)
                return
            if net in new.inputs:
                stops[net] = ('candidate', by_value.get(new_values[net], [net])[0], False)
                return
            driver = new.drivers.get(net)
            if driver is None:
                raise ValueError(f'new net {net} has no driver')
            name, pin = driver
            master = new.cells[name][0]
            what = kind(master)
            if what == 'flop':
                if register(name) in added_registers:
                    stops[net] = ('added', register(name), pin)
                else:
                    stops[net] = ('register', base_register_nets[(register(name), pin)])
                return
            if what in ('macro', 'gate'):
                old = base.cells[name][1][pin]
                stops[net] = ('register', old)
                return
            value = new_values[net]
            if what == 'tie':
                stops[net] = ('constant', "1'b1" if value else "1'b0")
                return
            options = [(net, candidate, False) for candidate in by_value.get(value, [])]
            options += [(net, candidate, True) for candidate in by_value.get(MASK ^ value, [])]
            options = [option for option in options if option not in refused]
            ready = sorted((option for option in options if option in proved), key=lambda option: preference(option[1]))
            if ready:
                stops[net] = ('candidate', ready[0][1], ready[0][2])
                taken[ready[0][1]] += len(new.loads[net])
                return
            if options:
                options.sort(key=lambda option: preference(option[1]))
                stops[net] = ('candidate', options[0][1], options[0][2])
                trial.extend(options[:16])
                return
            seen.add(net)
            patch.append(name)
            for input_pin, input_net in new.cells[name][1].items():
                if input_pin != pin:
                    visit(input_net)

        for key in changed + added + sorted(replaced_keys):
            visit(new_points[key])

        fresh = sorted(set(trial))
        unproven = prove(base, new, functions, [(old, net, inverted) for net, old, inverted in fresh], out, 'stops')
        for index, option in enumerate(fresh):
            (refused if index in unproven else proved).add(option)
        print(f'eco_cones: {len(patch)} cells in the patch, {len(fresh)} stops tried, {len(unproven)} refused')
        if not fresh:
            break


    # the edits, as tab-separated lines for flow/eco1.tcl
    base_cell = {}
    for name, (master, pins) in base.cells.items():
        if kind(master) == 'flop':
            base_cell[register(name)] = name
    edits = []
    nets = {}
    count = 0

    def fresh_name(stem):
        nonlocal count
        count += 1
        return f'eco1_{stem}{count}'

    patched = set(patch)
    for name in patch:
        master, pins = new.cells[name]
        for pin, net in pins.items():
            if (name, pin) == new.drivers.get(net):
                nets[net] = fresh_name('net')

    added_nets = {}
    for name, (master, pins) in new.cells.items():
        if kind(master) == 'flop' and register(name) in added_registers:
            added_nets[register(name)] = fresh_name('net')

    def mapped(net):
        if net in nets:
            return nets[net]
        stop = stops[net]
        if stop[0] == 'register':
            return stop[1]
        if stop[0] == 'added':
            if stop[2] != 'QN':
                raise ValueError(f'added register {stop[1]} is read from {stop[2]}')
            return added_nets[stop[1]]
        if stop[0] == 'constant':
            tie = fresh_name('tie')
            output = fresh_name('net')
            edits.append(('cell', tie, 'TIEHIx1_ASAP7_75t_L' if stop[1] == "1'b1" else 'TIELOx1_ASAP7_75t_L'))
            edits.append(('net', output))
            edits.append(('connect', tie, 'H' if stop[1] == "1'b1" else 'L', output))
            return output
        old, inverted = stop[1], stop[2]
        if not inverted:
            return old
        if ('inverter', old) not in nets:
            inverter = fresh_name('inv')
            output = fresh_name('net')
            edits.append(('cell', inverter, 'INVx1_ASAP7_75t_L'))
            edits.append(('net', output))
            edits.append(('connect', inverter, 'A', old))
            edits.append(('connect', inverter, 'Y', output))
            nets[('inverter', old)] = output
        return nets[('inverter', old)]

    for net in sorted(set(nets.values())):
        edits.append(('net', net))
    for net in sorted(added_nets.values()):
        edits.append(('net', net))
    cell_names = {name: fresh_name('cell') for name in patch}
    for name in patch:
        master, pins = new.cells[name]
        edits.append(('cell', cell_names[name], master))
        for pin, net in sorted(pins.items()):
            edits.append(('connect', cell_names[name], pin, mapped(net)))
    for name, (master, pins) in sorted(new.cells.items()):
        if kind(master) == 'flop' and register(name) in added_registers:
            edits.append(('register', name, added_nets[register(name)], mapped(pins['D'])))
    new_cell = {}
    for name, (master, pins) in new.cells.items():
        if kind(master) == 'flop':
            new_cell[register(name)] = name
    for name in replaced:
        master, pins = new.cells[new_cell[name]]
        edits.append(('replace', base_cell[name], new_cell[name], master, mapped(pins['D'])))
    for key in changed:
        what, name, pin = key
        if what == 'register':
            edits.append(('reconnect', base_cell[name], pin, mapped(new_points[key])))
        elif what in ('gate', 'macro'):
            edits.append(('reconnect', name, pin, mapped(new_points[key])))
        else:
            raise ValueError(f'changed output port {name}: the port buffer is not patched')

    with open(os.path.join(out, 'patch.tsv'), 'w') as stream:
        stream.write('# generated by scripts/eco_cones.py from the routed and the resynthesized netlist\n')
        for edit in edits:
            stream.write('\t'.join(edit) + '\n')

    masters = defaultdict(int)
    for name in patch:
        masters[new.cells[name][0]] += 1
    with open(os.path.join(out, 'patch.txt'), 'w') as stream:
        stream.write('# generated by scripts/eco_cones.py\n')
        stream.write(f'endpoints changed {len(changed)}\n')
        stream.write(f'registers added {len(added_registers)}\n')
        stream.write(f'registers replaced {len(replaced)}\n')
        stream.write(f'cells in the patch {len(patch)}\n')
        stream.write(f'stops proved {len(proved)}\n')
        for key in changed:
            stream.write('changed ' + ' '.join(key) + '\n')
        for key in added:
            stream.write('added ' + ' '.join(key) + '\n')
        for name in replaced:
            stream.write(f'replaced {name} {base.cells[base_cell[name]][0]} {new.cells[new_cell[name]][0]}\n')
        for master, number in sorted(masters.items()):
            stream.write(f'master {master} {number}\n')
    print(f'eco_cones: {len(changed)} endpoints changed, {len(added_registers)} registers added, {len(patch)} cells in the patch')


if __name__ == '__main__':
    main()
