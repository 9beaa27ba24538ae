#!/usr/bin/env python3
"""Write the netlist edits that carry a resynthesized RTL change into a routed database.

Every net of both netlists is simulated on the same random words, with register outputs, macro outputs and ports
as the free variables, matched by register name. A register, macro input or output port whose input function
differs, or that the database lacks, is changed. Its fan-in cone is copied from the new netlist as far as it
reaches nets whose function the database already has, and the changed pins are moved onto the copy.
"""

import argparse
import glob
import gzip
import hashlib
import os
import re
import sys

WORD_BITS = 16384
SEGMENTS = 40
MASK = (1 << WORD_BITS) - 1
BOUNDARY = re.compile(r'^(DFFHQN|SDFH|ICG|DHL|DLL|fakeram)')
PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP)')


def read_functions(lib_dir):
    """Output pin functions of every cell of the kit's slow-corner libraries, as Python expressions."""
    functions = {}
    for path in sorted(glob.glob(os.path.join(lib_dir, 'asap7sc7p5t_*_SS_nldm_*.lib*'))):
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)', text, re.S):
            name, body = cell.groups()
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
                pin_name, pin_body = pin.groups()
                match = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if match and re.search(r'direction\s*:\s*output', pin_body):
                    pins[pin_name] = match.group(1)
            if pins:
                functions[name] = pins
    return functions


def to_python(expression):
    expression = expression.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ').replace('^', ' ^ ')
    return re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', expression)


def read_netlist(path):
    """Instances as name -> (master, {pin: net}), and the ports with their directions."""
    text = open(path).read()
    header_end = text.index(');')
    ports = {}
    for direction, width, names in re.findall(r'^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);', text, re.M):
        for name in names.split(','):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(':'))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f'{name}[{bit}]'] = direction
            else:
                ports[name] = direction
    instances = {}
    assigns = []
    body = text[header_end + 2:]
    for match in re.finditer(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', body, re.M):
        assigns.append(match.groups())
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', body, re.S | re.M):
        master, name, pins = match.groups()
        if master in ('wire', 'input', 'output', 'assign', 'module'):
            continue
        connections = {}
        for pin, net in re.findall(r'\.(\w+)\(\s*(\{[^}]*\}|[^()]*)\)', pins):
            if net.startswith('{'):
                bits = [bit.strip().lstrip('\\').strip() for bit in net.strip('{} \n').split(',')]
                for index, bit in enumerate(bits):
                    connections[f'{pin}[{len(bits) - 1 - index}]'] = bit
            else:
                connections[pin] = net.strip().lstrip('\\').strip()
        instances[name.lstrip('\\')] = (master, connections)
    return instances, ports, assigns


def register_name(instance):
    return re.sub(r'\$_\w+_$', '', instance)


def random_word(key):
    """A word whose bits are 1 with a bias that changes from segment to segment, so that rare input patterns, such
    as one value of an 8-bit address, come up too. In the even segments every variable has the same bias, so that
    long products of one polarity are likely there."""
    word = 0
    segment_bits = WORD_BITS // SEGMENTS
    for segment in range(SEGMENTS):
        seed = hashlib.sha256(f'{key}/{segment}'.encode()).digest()
        bias = (segment // 2) % 5 if segment % 2 == 0 else seed[0] % 5
        parts = [int.from_bytes(hashlib.shake_256(seed + bytes([draw])).digest(segment_bits // 8), 'little')
                 for draw in range(2)]
        uniform, other = parts
        if bias == 0:
            value = uniform & other
        elif bias == 1:
            value = uniform
        elif bias == 2:
            value = uniform | other
        elif bias == 3:
            value = uniform & other & (uniform >> 1) & (other >> 1)
        else:
            value = uniform | other | (uniform >> 1) | (other >> 1)
        word |= (value & ((1 << segment_bits) - 1)) << (segment * segment_bits)
    return word


class Netlist:
    def __init__(self, path, functions):
        self.instances, self.ports, assigns = read_netlist(path)
        self.functions = functions
        self.alias = {left.lstrip('\\'): right.lstrip('\\') for left, right in assigns}
        self.driver = {}
        for name, (master, connections) in self.instances.items():
            outputs = self.output_pins(master)
            for pin, net in connections.items():
                if pin in outputs and net:
                    self.driver[net] = (name, pin)
        self.values = {}

    def output_pins(self, master):
        if master in self.functions:
            return set(self.functions[master])
        if master.startswith('fakeram'):
            return {f'rd_out[{bit}]' for bit in range(128)}
        if master.startswith(('DFFHQN', 'SDFH')):
            return {'QN'}
        if master.startswith('ICG'):
            return {'GCLK'}
        return set()

    def is_boundary(self, master):
        return bool(BOUNDARY.match(master))

    def net_of(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def value(self, net):
        """The net's word, computed through the combinational cells that drive it."""
        net = self.net_of(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            constant = re.fullmatch(r"1'b([01])", current)
            if constant:
                self.values[current] = MASK if constant.group(1) == '1' else 0
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.values[current] = random_word('port/' + current)
                stack.pop()
                continue
            name, pin = source
            master, connections = self.instances[name]
            if self.is_boundary(master):
                self.values[current] = random_word(f'{register_name(name)}/{pin}')
                stack.pop()
                continue
            function = self.functions[master][pin].strip()
            if function in ('0', '1'):
                self.values[current] = MASK if function == '1' else 0
                stack.pop()
                continue
            inputs = {p: self.net_of(n) for p, n in connections.items() if p not in self.functions[master]}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            variables = {p: self.values[n] for p, n in inputs.items()}
            self.values[current] = eval(to_python(function), {}, {'v': variables}) & MASK
            stack.pop()
        return self.values[net]


EXHAUSTIVE_LIMIT = 14


def boundary_key(netlist, net):
    """The free variable behind a net, or None where a combinational cell drives it."""
    source = netlist.driver.get(net)
    if source is None:
        return 'port/' + net
    name, pin = source
    if netlist.is_boundary(netlist.instances[name][0]):
        return f'{register_name(name)}/{pin}'
    return None


def support(netlist, net, limit):
    """The free variables of a net's cone, or None where there are more than limit of them."""
    found = set()
    seen = set()
    stack = [netlist.net_of(net)]
    while stack:
        current = stack.pop()
        if current in seen or re.fullmatch(r"1'b[01]", current):
            continue
        seen.add(current)
        key = boundary_key(netlist, current)
        if key is not None:
            found.add(key)
            if len(found) > limit:
                return None
            continue
        master, connections = netlist.instances[netlist.driver[current][0]]
        stack.extend(netlist.net_of(n) for p, n in connections.items() if p not in netlist.functions[master])
    return found


def truth_table(netlist, net, variables):
    """The net's value for every assignment of the variables, one bit an assignment."""
    width = 1 << len(variables)
    full = (1 << width) - 1
    patterns = {}
    for index, key in enumerate(variables):
        block = 1 << index
        pattern = 0
        for start in range(block, width, 2 * block):
            pattern |= ((1 << block) - 1) << start
        patterns[key] = pattern
    values = {}
    stack = [netlist.net_of(net)]
    while stack:
        current = stack[-1]
        if current in values:
            stack.pop()
            continue
        constant = re.fullmatch(r"1'b([01])", current)
        key = boundary_key(netlist, current)
        if constant:
            values[current] = full if constant.group(1) == '1' else 0
        elif key is not None:
            values[current] = patterns[key]
        else:
            master, connections = netlist.instances[netlist.driver[current][0]]
            function = netlist.functions[master][netlist.driver[current][1]].strip()
            inputs = {p: netlist.net_of(n) for p, n in connections.items() if p not in netlist.functions[master]}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            if function in ('0', '1'):
                values[current] = full if function == '1' else 0
            else:
                variables_now = {p: values[n] for p, n in inputs.items()}
                values[current] = eval(to_python(function), {}, {'v': variables_now}) & full
        stack.pop()
    return values[netlist.net_of(net)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('database', help='netlist written from the routed database')
    parser.add_argument('synthesized', help='netlist of the changed RTL')
    parser.add_argument('edits', help='Tcl file of the edits')
    parser.add_argument('--registers', nargs='*', default=[],
                        help='registers whose logic the change is known to touch, carried whatever the simulation finds')
    parser.add_argument('--prefix', default='eco1_')
    parser.add_argument('--enables', action='store_true',
                        help='compare the enables of clock gates too, where the base is a synthesized netlist')
    arguments = parser.parse_args()

    lib_dir = os.path.join(os.environ['FLOW_HOME'], 'platforms/asap7/lib/NLDM')
    functions = read_functions(lib_dir)
    base = Netlist(arguments.database, functions)
    new = Netlist(arguments.synthesized, functions)
    print(f'{len(functions)} cell functions, {len(base.instances)} database cells, {len(new.instances)} new cells')

    base_by_register = {}
    for name, (master, _) in base.instances.items():
        if base.is_boundary(master):
            base_by_register[register_name(name)] = name

    # registers, clock gates and macros of the new netlist, by name: added, or with a data pin whose function changed
    # Clock, scan and enable pins of the database have no counterpart in the new netlist's function. A synthesized
    # base has the clock gates of the RTL, whose enables are compared with --enables.
    added = []
    changed = []
    forced = set(arguments.registers)
    for name, (master, connections) in sorted(new.instances.items()):
        if not new.is_boundary(master):
            continue
        key = register_name(name)
        if key not in base_by_register:
            added.append(name)
            continue
        base_name = base_by_register[key]
        base_connections = base.instances[base_name][1]
        for pin, net in sorted(connections.items()):
            if pin in new.output_pins(master) or pin in ('CLK', 'clk', 'SE', 'SI'):
                continue
            if pin == 'ENA' and not arguments.enables:
                continue
            if pin not in base_connections:
                sys.exit(f'FAIL {base_name} has no pin {pin}')
            if key in forced or new.value(net) != base.value(base_connections[pin]):
                changed.append((name, base_name, pin))
        forced.discard(key)
    if forced:
        sys.exit(f'FAIL no register of the new netlist is named {", ".join(sorted(forced))}')
    for port, direction in sorted(new.ports.items()):
        if direction == 'output' and not port.startswith('scan_out') and new.value(port) != base.value(port):
            sys.exit(f'FAIL output {port} changes function, which no register change explains')

    print(f'{len(added)} registers added:')
    for name in added:
        print(f'  {name}')
    print(f'{len(changed)} pins change function:')
    for name, base_name, pin in changed:
        print(f'  {base_name}/{pin}')

    # where a cone starts in the database: a register's or a macro's output, or the buffer behind an input port
    def database_net(net):
        source = new.driver.get(net)
        if source is None:
            if new.ports.get(net) != 'input':
                sys.exit(f'FAIL {net} has no driver')
            loads = [(name, pin) for name, (master, connections) in base.instances.items()
                     for pin, other in connections.items() if other == net and master.startswith('BUF')]
            if len(loads) != 1:
                sys.exit(f'FAIL input {net} has {len(loads)} port buffers in the database')
            return base.instances[loads[0][0]][1]['Y']
        name, pin = source
        key = register_name(name)
        if key not in base_by_register:
            sys.exit(f'FAIL {name} is not in the database')
        return base.instances[base_by_register[key]][1][pin]

    # nets of the database by simulated function, the root of a buffer tree first
    known = {}
    for net, (name, _) in base.driver.items():
        master = base.instances[name][0]
        if master.startswith(('ICG', 'TIE')) or PHYSICAL.match(master) or base.is_boundary(master):
            continue
        candidates = known.setdefault(base.value(net), [])
        if re.match(r'^(BUF|HB)', master):
            candidates.append(net)
        else:
            candidates.insert(0, net)

    # A database net stands for a new net only where both have the same few free variables and agree on every
    # assignment of them. Equal simulation alone is not enough, because a rare input pattern, such as one value of
    # an 8-bit address, may never come up.
    def equal_net(net):
        candidates = known.get(new.value(net), [])
        if not candidates:
            return None
        variables = support(new, net, EXHAUSTIVE_LIMIT)
        if variables is None:
            return None
        variables = sorted(variables)
        table = truth_table(new, net, variables)
        for candidate in candidates:
            if support(base, candidate, EXHAUSTIVE_LIMIT) == set(variables) and \
                    truth_table(base, candidate, variables) == table:
                return candidate
        return None

    # each cone is copied up to the registers, macros and ports, or to a database net proved equal
    added_set = set(added)
    created_nets = {}
    copied = {}
    cells = []
    connections_out = []
    queue = []

    def reference(net):
        net = new.net_of(net)
        source = new.driver.get(net)
        if source and (source[0] in added_set or not new.is_boundary(new.instances[source[0]][0])):
            if source[0] not in added_set and net not in created_nets:
                reused = equal_net(net)
                if reused is not None:
                    return ('base', reused)
            if net not in created_nets:
                created_nets[net] = f'{arguments.prefix}net_{len(created_nets)}'
                if source[0] not in added_set:
                    queue.append(net)
            return ('new', created_nets[net])
        return ('base', database_net(net))

    for name in added:
        master, connections = new.instances[name]
        for pin, net in sorted(connections.items()):
            if pin != 'CLK':
                connections_out.append((name, pin, reference(net)))
    for name, base_name, pin in changed:
        connections_out.append((base_name, pin, reference(new.instances[name][1][pin])))

    while queue:
        name, _ = new.driver[queue.pop()]
        if name in copied:
            continue
        master, connections = new.instances[name]
        copied[name] = f'{arguments.prefix}cell_{len(copied)}'
        cells.append((copied[name], master))
        for pin, net in sorted(connections.items()):
            connections_out.append((copied[name], pin, reference(net)))

    print(f'{len(cells)} gates copied, {len(created_nets)} nets created')

    with open(arguments.edits, 'w') as out:
        out.write(f'# generated by scripts/eco_cones.py from {arguments.synthesized} and {arguments.database}\n')
        for net in created_nets.values():
            out.write(f'eco_net {net}\n')
        for name in added:
            out.write(f'eco_register {{{name}}} {new.instances[name][0]}\n')
        for cell, master in cells:
            out.write(f'eco_cell {cell} {master}\n')
        for instance, pin, (kind, net) in connections_out:
            out.write(f'eco_connect {{{instance}}} {pin} {{{net}}}\n')
        for name in added:
            clock = new.net_of(new.instances[name][1]['CLK'])
            source = new.driver.get(clock)
            out.write(f'eco_clock {{{name}}} {{{source[0] if source else clock}}}\n')
    print('PASS edits written')


if __name__ == '__main__':
    main()
