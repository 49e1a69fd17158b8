#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists.

We compare the released and the changed synthesis register by register: an
endpoint (a register or clock gate input, a macro input or an output port)
whose fan-in cone differs in structure is altered, and a register that only
the changed netlist has is added. The combinational cones of those endpoints
are written out, with every leaf named by the register, macro pin or port
that drives it, as a Tcl file that the ECO stage applies to the routed
database, where gate and net names differ but register names match.
"""

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)


# Liberty pin directions and cell kinds

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                char = text[index]
                if char == '{':
                    depth += 1
                elif char == '}':
                    depth -= 1
                index += 1
            body = text[start:index]
            pins = {}
            clocks = set()
            functions = {}
            for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                rest = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', rest)
                if direction:
                    pins.setdefault(pin.group(2), direction.group(1))
                function = re.match(r'[^{}]*?\bfunction\s*:\s*"([^"]*)"', rest)
                if function:
                    functions[pin.group(2)] = function.group(1)
                if re.match(r'[^{}]*clock\s*:\s*"?true', rest):
                    clocks.add(pin.group(2))
            sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body)) or \
                'clock_gating_integrated_cell' in body
            cells[name] = {'pins': pins, 'clocks': clocks, 'sequential': sequential, 'functions': functions}
    return cells


# Boolean functions of the cells, compiled to Python over wide integers, one
# bit for each random pattern

def compile_function(text):
    words = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    position = [0]

    def peek():
        return words[position[0]] if position[0] < len(words) else None

    def take():
        position[0] += 1
        return words[position[0] - 1]

    def primary():
        word = take()
        if word == '(':
            inner = either()
            take()
            result = '(%s)' % inner
        elif word == '!':
            result = '(mask ^ %s)' % primary()
        elif word == '0':
            result = '0'
        elif word == '1':
            result = 'mask'
        else:
            result = 'v[%r]' % word
        while peek() == "'":
            take()
            result = '(mask ^ %s)' % result
        return result

    def exclusive():
        result = primary()
        while peek() == '^':
            take()
            result = '(%s ^ %s)' % (result, primary())
        return result

    def both():
        result = exclusive()
        while peek() is not None and peek() not in ('+', '|', ')'):
            if peek() in ('*', '&'):
                take()
            result = '(%s & %s)' % (result, exclusive())
        return result

    def either():
        result = both()
        while peek() in ('+', '|'):
            take()
            result = '(%s | %s)' % (result, both())
        return result

    body = either()
    return eval('lambda v, mask: ' + body)


# structural Verilog as written by synthesis and by OpenROAD

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    return TOKEN.findall(text)


def constant_bits(token):
    width, value = token.split("'")
    base = {'b': 2, 'h': 16, 'd': 10}[value[0].lower()]
    number = int(value[1:].replace('_', ''), base)
    return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(width)))]


class Netlist:
    def __init__(self, path):
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        with open(path) as handle:
            words = tokens(handle.read())
        self.parse(words)

    def name(self, token):
        return token[1:] if token.startswith('\\') else token

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return ['%s[%d]' % (name, bit) for bit in range(high, low + step, step)]
        return [name]

    def expression(self, words, index):
        # returns the bits of one expression, most significant first
        word = words[index]
        if word == '{':
            bits = []
            index += 1
            while words[index] != '}':
                part, index = self.expression(words, index)
                bits.extend(part)
                if words[index] == ',':
                    index += 1
            return bits, index + 1
        if "'" in word:
            return constant_bits(word), index + 1
        name = self.name(word)
        index += 1
        if words[index] == '[':
            high = int(words[index + 1])
            if words[index + 2] == ':':
                low = int(words[index + 3])
                step = -1 if high >= low else 1
                return ['%s[%d]' % (name, bit) for bit in range(high, low + step, step)], index + 5
            return ['%s[%d]' % (name, high)], index + 3
        return self.bits(name), index

    def parse(self, words):
        index = words.index('module')
        index = words.index(';', index) + 1
        while index < len(words):
            word = words[index]
            if word == 'endmodule':
                break
            if word in ('input', 'output', 'inout', 'wire'):
                index += 1
                span = None
                if words[index] == '[':
                    span = (int(words[index + 1]), int(words[index + 3]))
                    index += 5
                while words[index] != ';':
                    if words[index] != ',':
                        name = self.name(words[index])
                        if span:
                            self.ranges[name] = span
                        if word != 'wire':
                            self.ports[name] = word
                    index += 1
                index += 1
            elif word == 'assign':
                left, index = self.expression(words, index + 1)
                right, index = self.expression(words, index + 1)
                for target, source in zip(left, right):
                    self.aliases[target] = source
                index += 1
            else:
                cell = word
                name = self.name(words[index + 1])
                index += 3
                pins = {}
                while words[index] != ')':
                    if words[index] == '.':
                        pin = words[index + 1]
                        if words[index + 3] == ')':
                            bits = []
                            index += 4
                        else:
                            bits, index = self.expression(words, index + 3)
                            index += 1
                        if len(bits) == 1:
                            pins[pin] = bits[0]
                        else:
                            for position, bit in enumerate(bits):
                                pins['%s[%d]' % (pin, len(bits) - 1 - position)] = bit
                    else:
                        index += 1
                self.instances[name] = (cell, pins)
                index += 2

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net


def bus_name(pin):
    return pin.split('[')[0]


# Patterns come in blocks of different bias, so that a condition on many
# inputs at once, such as one select of many that are ORed, is met in some of
# them: in each block a leaf is 1 with the probability given.
BLOCK = 1 << 13
BIASES = [(1, 'and'), (2, 'and'), (3, 'and'), (4, 'and'), (5, 'and'), (6, 'and'), (2, 'or'), (3, 'or')]
PATTERNS = BLOCK * len(BIASES)
MASK = (1 << PATTERNS) - 1
FUNCTIONS = {}


def leaf_value(leaf):
    # A register's patterns follow its name, so that both netlists see the
    # same ones; its QN output carries them inverted.
    kind = leaf[0]
    if kind == 'const':
        return MASK if leaf[1] == '1' else 0
    if kind == 'register' and leaf[2] in ('Q', 'QN'):
        seed = 'register %s' % leaf[1]
    else:
        seed = repr(leaf)
    source = random.Random(seed)
    result = 0
    for index, (count, join) in enumerate(BIASES):
        word = source.getrandbits(BLOCK)
        for _ in range(count - 1):
            if join == 'and':
                word &= source.getrandbits(BLOCK)
            else:
                word |= source.getrandbits(BLOCK)
        result |= word << (index * BLOCK)
    if kind == 'register' and leaf[2] == 'QN':
        result ^= MASK
    return result


def register_key(name):
    # the RTL name, without the suffix that synthesis gives the flop's kind
    return name.split('$')[0]


def cell_kind(master):
    base = re.sub(r'_ASAP7_75t_\w+$', '', master)
    return re.sub(r'x\d+(p\d+)?(_\w+)?$', '', base)


class Design:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in netlist.instances.items():
            info = library.get(master)
            if info is None:
                raise SystemExit('eco_cones: no Liberty cell %s for %s' % (master, name))
            for pin, net in pins.items():
                net = netlist.resolve(net)
                direction = info['pins'].get(pin, info['pins'].get(bus_name(pin)))
                if direction is None:
                    raise SystemExit('eco_cones: %s has no pin %s' % (master, pin))
                if direction == 'output':
                    self.driver[net] = ('cell', name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in netlist.ports.items():
            for bit in netlist.bits(port):
                if direction == 'input':
                    self.driver[bit] = ('port', bit, '')
        self.memo = {}

    def is_register(self, name):
        # flops, clock gates and macros, whose names match between netlists
        master = self.netlist.instances[name][0]
        return self.library[master]['sequential'] or not master.endswith(('_R', '_L', '_SL'))

    def is_leaf_cell(self, name):
        master = self.netlist.instances[name][0]
        return self.is_register(name) or cell_kind(master) in ('TIELO', 'TIEHI')

    def leaf(self, net):
        net = self.netlist.resolve(net)
        if net.startswith("1'b"):
            return ('const', net[-1])
        source = self.driver.get(net)
        if source is None:
            return ('undriven', net)
        kind, name, pin = source
        if kind == 'port':
            return ('port', name)
        master = self.netlist.instances[name][0]
        if cell_kind(master) in ('TIELO', 'TIEHI'):
            return ('const', '0' if cell_kind(master) == 'TIELO' else '1')
        if self.is_leaf_cell(name):
            return ('register', register_key(name), pin)
        return None

    def value(self, net):
        # the net's value under the random patterns, from the leaves' values
        net = self.netlist.resolve(net)
        if net in self.memo:
            return self.memo[net]
        leaf = self.leaf(net)
        if leaf is not None:
            result = leaf_value(leaf)
        else:
            _, name, pin = self.driver[net]
            master, pins = self.netlist.instances[name]
            info = self.library[master]
            key = (master, pin)
            if key not in FUNCTIONS:
                if pin not in info['functions']:
                    raise SystemExit('eco_cones: %s has no function for %s' % (master, pin))
                FUNCTIONS[key] = compile_function(info['functions'][pin])
            inputs = {p: self.value(n) for p, n in pins.items() if info['pins'].get(p) != 'output'}
            result = FUNCTIONS[key](inputs, MASK)
        self.memo[net] = result
        return result

    def endpoints(self):
        # (instance, pin) -> net, for every input that ends a cone
        ends = {}
        for name, (master, pins) in self.netlist.instances.items():
            info = self.library[master]
            if not self.is_register(name):
                continue
            for pin, net in pins.items():
                direction = info['pins'].get(pin, info['pins'].get(bus_name(pin)))
                if direction == 'output' or pin in info['clocks']:
                    continue
                ends[(register_key(name), pin)] = net
        for port, direction in self.netlist.ports.items():
            if direction == 'output':
                for bit in self.netlist.bits(port):
                    ends[('port', bit)] = bit
        return ends

    def fanout_registers(self, net):
        # the registers that a net reaches through gates
        found = set()
        seen = set()
        nets = [self.netlist.resolve(net)]
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, _ in self.loads.get(net, []):
                if self.is_register(load):
                    found.add(register_key(load))
                    continue
                master, pins = self.netlist.instances[load]
                for pin, other in pins.items():
                    if self.library[master]['pins'].get(pin) == 'output':
                        nets.append(self.netlist.resolve(other))
        return found

    def cone(self, net, cells):
        net = self.netlist.resolve(net)
        if self.leaf(net) is not None:
            return
        _, name, _ = self.driver[net]
        if name in cells:
            return
        cells.add(name)
        master, pins = self.netlist.instances[name]
        info = self.library[master]
        for pin, input_net in pins.items():
            if info['pins'].get(pin) != 'output':
                self.cone(input_net, cells)


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--released', required=True, help='synthesized netlist of the release')
    parser.add_argument('--changed', required=True, help='synthesized netlist of the changed RTL')
    parser.add_argument('--liberty', required=True, nargs='+')
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--tcl', required=True, help='patch for the ECO stage')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    released = Design(Netlist(args.released), library)
    changed = Design(Netlist(args.changed), library)

    old_ends = released.endpoints()
    new_ends = changed.endpoints()
    registers_old = {register_key(n): n for n in released.netlist.instances if released.is_register(n)}
    registers_new = {register_key(n): n for n in changed.netlist.instances if changed.is_register(n)}
    removed = sorted(set(registers_old) - set(registers_new))
    added = sorted(set(registers_new) - set(registers_old))

    altered = []
    for key, net in sorted(new_ends.items()):
        if key[0] in added:
            altered.append(key)
            continue
        if key not in old_ends:
            altered.append(key)
            continue
        if changed.value(net) != released.value(old_ends[key]):
            altered.append(key)
            continue
        # A cone that reads an added register is altered even where no
        # pattern shows it, as behind an OR of many selects.
        cone = set()
        changed.cone(net, cone)
        leaves = [changed.leaf(n) for c in cone for n in changed.netlist.instances[c][1].values()]
        leaves.append(changed.leaf(net))
        if any(leaf and leaf[0] == 'register' and leaf[1] in added for leaf in leaves):
            altered.append(key)
    lost_ends = sorted(key for key in old_ends if key not in new_ends and key[0] not in removed)

    # cones of the altered endpoints, in the changed netlist
    cells = set()
    for key in altered:
        changed.cone(new_ends[key], cells)

    # nets: those that cone cells drive are new; leaves keep their source
    new_nets = {}
    cell_names = {}
    for index, name in enumerate(sorted(cells)):
        cell_names[name] = '%scell_%d' % (args.prefix, index)

    def reference(net):
        net = changed.netlist.resolve(net)
        leaf = changed.leaf(net)
        if leaf is None:
            if net not in new_nets:
                new_nets[net] = '%snet_%d' % (args.prefix, len(new_nets))
            return ['new', new_nets[net]]
        kind = leaf[0]
        if kind == 'register':
            key, pin = leaf[1], leaf[2]
            if key in added:
                if (key, pin) not in added_outputs:
                    added_outputs[(key, pin)] = '%s%s_%s' % (args.prefix, re.sub(r'\W', '_', key), pin)
                return ['new', added_outputs[(key, pin)]]
            return ['instance', registers_old[key], pin]
        if kind == 'port':
            return ['port', leaf[1]]
        if kind == 'const':
            return ['const', leaf[1]]
        raise SystemExit('eco_cones: cone leaf %s has no driver' % net)

    added_outputs = {}
    lines = []
    lines.append('# generated by flow/lib/eco_cones.py from %s and %s' % (args.released, args.changed))
    new_cells = []
    connections = []
    for name in sorted(cells):
        master, pins = changed.netlist.instances[name]
        new_cells.append([cell_names[name], master])
        for pin, net in sorted(pins.items()):
            direction = library[master]['pins'].get(pin)
            if direction == 'output':
                net = changed.netlist.resolve(net)
                if net not in new_nets:
                    new_nets[net] = '%snet_%d' % (args.prefix, len(new_nets))
                connections.append([cell_names[name], pin, 'new', new_nets[net]])
            else:
                connections.append([cell_names[name], pin] + reference(net))
    registers = []
    for key in added:
        name = registers_new[key]
        master, pins = changed.netlist.instances[name]
        info = library[master]
        clock = [pins[pin] for pin in pins if pin in info['clocks']]
        # The released register that shares the clock net and is most alike
        # in name, with a little weight for those next to it in the changed
        # netlist: the new register takes its clock branch, its place and its
        # chain. A new counter bit so sits with the same bit of a released
        # counter, whose tree was balanced for the same paths.
        near = set()
        cone = set()
        if 'D' in pins:
            changed.cone(pins['D'], cone)
            leaf = changed.leaf(pins['D'])
            if leaf and leaf[0] == 'register':
                near.add(leaf[1])
        for cell in cone:
            for other_net in changed.netlist.instances[cell][1].values():
                leaf = changed.leaf(other_net)
                if leaf and leaf[0] == 'register':
                    near.add(leaf[1])
        for pin, net in pins.items():
            if info['pins'].get(pin) == 'output':
                near.update(changed.fanout_registers(net))
        siblings = []
        for other_key, other_name in registers_old.items():
            other_master, other_pins = changed.netlist.instances.get(registers_new.get(other_key, ''), (None, {}))
            if other_master is None:
                continue
            other_info = library[other_master]
            other_clock = [other_pins[p] for p in other_pins if p in other_info['clocks']]
            if other_clock == clock and other_info['sequential'] and not cell_kind(other_master).startswith('ICG'):
                likeness = len(_common_prefix(other_key, key)) + len(_common_prefix(other_key[::-1], key[::-1]))
                if other_key in near:
                    likeness += 4
                siblings.append((-likeness, other_key))
        if not siblings:
            raise SystemExit('eco_cones: no released register shares the clock of %s' % key)
        sibling = registers_old[min(siblings)[1]]
        registers.append([name, master, sibling])
        for pin, net in sorted(pins.items()):
            if pin in info['clocks']:
                continue
            if info['pins'].get(pin) == 'output':
                if (key, pin) not in added_outputs:
                    added_outputs[(key, pin)] = '%s%s_%s' % (args.prefix, re.sub(r'\W', '_', key), pin)
                connections.append([name, pin, 'new', added_outputs[(key, pin)]])
            else:
                connections.append([name, pin] + reference(net))
    endpoints = []
    for key in altered:
        if key[0] in added:
            continue
        if key[0] == 'port':
            endpoints.append(['port', key[1]] + reference(new_ends[key]))
        else:
            endpoints.append([registers_old[key[0]], key[1]] + reference(new_ends[key]))

    # loads of the added registers' outputs that are released endpoints are
    # among the endpoints above; other released loads would be an error
    lines.append('set eco_cells {')
    lines += ['    {%s}' % ' '.join(tcl_word(x) for x in item) for item in new_cells]
    lines.append('}')
    lines.append('set eco_registers {')
    lines += ['    {%s}' % ' '.join(tcl_word(x) for x in item) for item in registers]
    lines.append('}')
    lines.append('set eco_connections {')
    lines += ['    {%s}' % ' '.join(tcl_word(x) for x in item) for item in connections]
    lines.append('}')
    lines.append('set eco_endpoints {')
    lines += ['    {%s}' % ' '.join(tcl_word(x) for x in item) for item in endpoints]
    lines.append('}')
    with open(args.tcl, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    kinds = defaultdict(int)
    for _, master in new_cells:
        kinds[master] += 1
    with open(args.report, 'w') as handle:
        handle.write('registers added: %d\n' % len(added))
        for key in added:
            handle.write('  %s\n' % key)
        handle.write('registers removed: %d\n' % len(removed))
        for key in removed:
            handle.write('  %s\n' % key)
        handle.write('endpoints altered: %d\n' % len([k for k in altered if k[0] not in added]))
        for key in altered:
            if key[0] not in added:
                handle.write('  %s %s\n' % key)
        handle.write('endpoints gone: %d\n' % len(lost_ends))
        for key in lost_ends:
            handle.write('  %s %s\n' % key)
        handle.write('cone cells: %d\n' % len(new_cells))
        for master in sorted(kinds):
            handle.write('  %-28s %d\n' % (master, kinds[master]))
    with open(args.report) as handle:
        summary = [line for line in handle if not line.startswith('  ')]
    sys.stdout.write(''.join(summary))
    if removed or lost_ends:
        raise SystemExit('eco_cones: the change removes registers or endpoints, which this ECO does not do')


def _common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return first[:length]


if __name__ == '__main__':
    import threading
    threading.stack_size(1 << 29)
    worker = threading.Thread(target=main)
    worker.start()
    worker.join()
