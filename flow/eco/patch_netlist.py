#!/usr/bin/env python3
# Functional patch of a routed netlist
import argparse
import collections
import math
import re
import sys
import zlib

import numpy
from pysat.formula import IDPool
from pysat.solvers import Solver


# Liberty reading

def liberty_groups(text):
    """Yield (kind, name, body) for each top-level cell group."""
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        start = match.end()
        depth = 1
        index = start
        while depth:
            brace = text.find('{', index)
            close = text.find('}', index)
            if brace != -1 and brace < close:
                depth += 1
                index = brace + 1
            else:
                depth -= 1
                index = close + 1
        yield match.group(1), text[start:index - 1]


def parse_expression(text):
    tokens = re.findall(r'[A-Za-z_][\w]*|[01]|[!*+^()&|\']', text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            return ('not', primary())
        if token == '(':
            node = disjunction()
            take()
        elif token in ('0', '1'):
            node = ('const', int(token))
        else:
            node = ('var', token)
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def conjunction():
        node = primary()
        while peek() in ('*', '&'):
            take()
            node = ('and', node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == '^':
            take()
            node = ('xor', node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, exclusive())
        return node

    return disjunction()


class Library:
    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            text = open(path).read()
            for name, body in liberty_groups(text):
                self.cells[name] = self.read_cell(body)

    @staticmethod
    def read_cell(body):
        cell = {'inputs': set(), 'outputs': {}, 'sequential': False, 'buses': {}}
        if re.search(r'\b(ff|latch|statetable|clock_gating_integrated_cell)\b', body):
            cell['sequential'] = True
        for match in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            segment = body[match.end():match.end() + 400]
            direction = re.search(r'direction\s*:\s*"?(\w+)', segment)
            cell['buses'][match.group(1)] = direction.group(1) if direction else 'input'
        for match in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
            name = re.sub(r'\[\d+\]$', '', match.group(1))
            depth = 1
            index = match.end()
            while depth:
                brace = body.find('{', index)
                close = body.find('}', index)
                if brace != -1 and brace < close:
                    depth += 1
                    index = brace + 1
                else:
                    depth -= 1
                    index = close + 1
            pin_body = body[match.end():index]
            direction = re.search(r'\bdirection\s*:\s*"?(\w+)', pin_body)
            direction = direction.group(1) if direction else cell['buses'].get(name, 'input')
            if direction == 'output':
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                cell['outputs'][name] = function.group(1) if function else None
            else:
                cell['inputs'].add(name)
        for name, direction in cell['buses'].items():
            if direction == 'output':
                cell['outputs'].setdefault(name, None)
            else:
                cell['inputs'].add(name)
        for name, function in cell['outputs'].items():
            if function is None or re.search(r'\b(IQ|IQN|int_\w+)\b', function):
                cell['sequential'] = True
        cell['trees'] = {name: parse_expression(function)
                         for name, function in cell['outputs'].items()
                         if function is not None and not cell['sequential']}
        return cell


# Verilog reading

INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s*|[^()]*?)\s*\)', re.S)
NET_TOKEN = re.compile(r"\\\S+|\d+'b[01]|[A-Za-z_][\w$]*(?:\[\d+\])?")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


class Netlist:
    """Flat gate netlist: each instance pin bit joined to a net name."""

    def __init__(self, path, library):
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        header = re.search(r'\bmodule\s+\w+\s*\((.*?)\)\s*;', text, re.S)
        body = text[header.end():text.rindex('endmodule')]
        self.library = library
        self.inputs = []
        self.outputs = []
        for direction, width, names in re.findall(r'\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);', body):
            for name in [n.strip() for n in names.split(',')]:
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(':'))
                    bits = ['%s[%d]' % (name, bit) for bit in range(low, high + 1)]
                (self.inputs if direction == 'input' else self.outputs).extend(bits)
        self.aliases = {}
        for left, right in re.findall(r'\bassign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+?)\s*;', body):
            self.aliases[clean(left)] = clean(right)
        self.instances = {}
        for master, name, connections in INSTANCE.findall(body):
            if master in ('module', 'input', 'output', 'wire', 'assign'):
                continue
            pins = {}
            for pin, value in CONNECTION.findall(connections):
                value = value.strip()
                if value.startswith('{'):
                    parts = [clean(token) for token in NET_TOKEN.findall(value[1:-1])]
                    for position, part in enumerate(parts):
                        pins['%s[%d]' % (pin, len(parts) - 1 - position)] = part
                elif value:
                    pins[pin] = clean(value)
            self.instances[clean(name)] = (master, pins)
        self.build_graph()

    def pin_base(self, pin):
        return re.sub(r'\[\d+\]$', '', pin)

    def build_graph(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = self.library.cells.get(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                if self.pin_base(pin) in cell['outputs']:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.driver.setdefault(port, ('port', port))
        for left, right in self.aliases.items():
            self.driver[left] = ('alias', right)

    def is_buffer(self, name):
        cell = self.library.cells[self.instances[name][0]]
        return not cell['sequential'] and list(cell['outputs'].values()) == ['A']

    def kind(self, name):
        master = self.instances[name][0]
        cell = self.library.cells[master]
        if cell['sequential'] or master.startswith(('RM_', 'mud_lane')):
            return 'source'
        return 'gate'

    def source_key(self, net):
        """Name of the outside value that drives a net, or None for a gate output."""
        if net in ("1'b0", "1'b1"):
            return 'const' + net[-1]
        owner, pin = self.driver.get(net, (None, None))
        if owner is None:
            return 'undriven:' + net
        if owner == 'port':
            return 'port:' + pin
        if owner == 'alias':
            return None
        if self.kind(owner) == 'source':
            return 'reg:%s/%s' % (owner, pin)
        return None


# Simulation on random words

class Simulator:
    def __init__(self, netlist, words, seed, held):
        self.netlist = netlist
        self.words = words
        self.seed = seed
        self.held = held
        self.values = {}

    def source_value(self, key):
        if key in self.held:
            return numpy.full(self.words, numpy.uint64(0) if self.held[key] == 0 else ~numpy.uint64(0))
        if key.startswith('const'):
            return numpy.full(self.words, ~numpy.uint64(0) if key == 'const1' else numpy.uint64(0))
        generator = numpy.random.default_rng([self.seed, zlib.crc32(key.encode())])
        words = generator.integers(0, 2 ** 63, size=self.words, dtype=numpy.uint64) * numpy.uint64(2)
        words ^= generator.integers(0, 2, size=self.words, dtype=numpy.uint64)
        # Bias a quarter of the words towards 0 and a quarter towards 1, so that wide
        # decodes see both values
        quarter = self.words // 4
        other = generator.integers(0, 2 ** 63, size=self.words, dtype=numpy.uint64)
        words[:quarter] &= other[:quarter] & (other[:quarter] >> numpy.uint64(7))
        words[quarter:2 * quarter] |= other[quarter:2 * quarter] | (other[quarter:2 * quarter] >> numpy.uint64(7))
        return words

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.netlist.source_key(current)
            if key is not None:
                self.values[current] = self.source_value(key)
                stack.pop()
                continue
            owner, pin = self.netlist.driver[current]
            if owner == 'alias':
                if pin in self.values:
                    self.values[current] = self.values[pin]
                    stack.pop()
                else:
                    stack.append(pin)
                continue
            master, pins = self.netlist.instances[owner]
            tree = self.netlist.library.cells[master]['trees'][self.netlist.pin_base(pin)]
            missing = [pins[name] for name in variables(tree) if pins[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = evaluate(tree, {name: self.values[pins[name]] for name in variables(tree)},
                                            self.words)
            stack.pop()
        return self.values[net]


def variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == 'var':
        found.add(tree[1])
    elif tree[0] != 'const':
        for child in tree[1:]:
            variables(child, found)
    return found


def evaluate(tree, inputs, words):
    kind = tree[0]
    if kind == 'var':
        return inputs[tree[1]]
    if kind == 'const':
        return numpy.full(words, ~numpy.uint64(0) if tree[1] else numpy.uint64(0))
    if kind == 'not':
        return ~evaluate(tree[1], inputs, words)
    left = evaluate(tree[1], inputs, words)
    right = evaluate(tree[2], inputs, words)
    return left & right if kind == 'and' else left | right if kind == 'or' else left ^ right


# Proof of equal nets by SAT

class Prover:
    def __init__(self, old, new):
        self.old = old
        self.new = new
        self.proofs = 0

    def encode(self, netlist, net, pool, clauses, tag, cache):
        """Literal of a net, with the clauses of its cone; sources share variables by name."""
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in cache:
                stack.pop()
                continue
            key = netlist.source_key(current)
            if key is not None:
                if key == 'const0' or key == 'const1':
                    literal = pool.id('const')
                    clauses.append([literal])
                    cache[(tag, current)] = literal if key == 'const1' else -literal
                else:
                    cache[(tag, current)] = pool.id(key)
                stack.pop()
                continue
            owner, pin = netlist.driver[current]
            if owner == 'alias':
                if (tag, pin) in cache:
                    cache[(tag, current)] = cache[(tag, pin)]
                    stack.pop()
                else:
                    stack.append(pin)
                continue
            master, pins = netlist.instances[owner]
            tree = netlist.library.cells[master]['trees'][netlist.pin_base(pin)]
            missing = [pins[name] for name in variables(tree) if (tag, pins[name]) not in cache]
            if missing:
                stack.extend(missing)
                continue
            inputs = {name: cache[(tag, pins[name])] for name in variables(tree)}
            cache[(tag, current)] = self.tseitin(tree, inputs, pool, clauses)
            stack.pop()
        return cache[(tag, net)]

    def tseitin(self, tree, inputs, pool, clauses):
        kind = tree[0]
        if kind == 'var':
            return inputs[tree[1]]
        if kind == 'const':
            literal = pool.id('const')
            clauses.append([literal])
            return literal if tree[1] else -literal
        if kind == 'not':
            return -self.tseitin(tree[1], inputs, pool, clauses)
        a = self.tseitin(tree[1], inputs, pool, clauses)
        b = self.tseitin(tree[2], inputs, pool, clauses)
        # Hash the structure, so that equal logic in both netlists shares variables
        key = (kind, min(a, b), max(a, b))
        if key in pool.obj2id:
            return pool.id(key)
        out = pool.id(key)
        if kind == 'and':
            clauses += [[-out, a], [-out, b], [out, -a, -b]]
        elif kind == 'or':
            clauses += [[out, -a], [out, -b], [-out, a, b]]
        else:
            clauses += [[-out, a, b], [-out, -a, -b], [out, -a, b], [out, a, -b]]
        return out

    def equal(self, old_net, new_net, inverted=False, both_new=False):
        self.proofs += 1
        pool = IDPool()
        clauses = []
        cache = {}
        if both_new:
            a = self.encode(self.new, old_net, pool, clauses, 'new', cache)
        else:
            a = self.encode(self.old, old_net, pool, clauses, 'old', cache)
        b = self.encode(self.new, new_net, pool, clauses, 'new', cache)
        if inverted:
            b = -b
        # The two differ only if a xor b can be true
        differ = pool.id('differ')
        clauses += [[-differ, a, b], [-differ, -a, -b], [differ]]
        with Solver(name='cadical153', bootstrap_with=clauses) as solver:
            return not solver.solve()


# The patch

class Patch:
    def __init__(self, old, new, positions, words, seed, held, prefix):
        self.old = old
        self.new = new
        self.positions = positions
        self.prefix = prefix
        self.old_sim = Simulator(old, words, seed, held)
        self.new_sim = Simulator(new, words, seed, held)
        self.prover = Prover(old, new)
        self.signatures = collections.defaultdict(list)
        self.built = {}
        self.built_signatures = collections.defaultdict(list)
        self.cells = []
        self.flops = []
        self.reconnects = []
        self.fixed = set()
        self.count = 0

        # Routed nets that the patch reads as they are, and nets whose driver it rewires. A net
        # can be one or the other, never both, or a reader would see the new function.
        self.reused = set()
        self.repurposed = set()

    def index_old(self):
        # An output port's net behind its own buffer is left to the port: a gate on it would
        # see the load that the integrator hangs on the port, through its output slew, and the
        # timing views, made at other loads, would no longer hold. The buffer's input carries
        # the same value.
        port_nets = {net for net in self.old.outputs
                     if self.old.driver.get(net, (None, None))[0] in self.old.instances
                     and self.old.is_buffer(self.old.driver[net][0])}
        for net in list(self.old.driver):
            owner, _ = self.old.driver[net]
            if net in port_nets:
                continue
            if owner != 'alias' and (owner == 'port' or owner in self.old.instances):
                try:
                    signature = self.old_sim.value(net).tobytes()
                except KeyError:
                    continue
                self.signatures[signature].append(net)

    def where(self, net):
        owner, _ = self.old.driver.get(net, (None, None))
        return self.positions.get(owner)

    def candidates(self, new_net, anchor, inverted=False):
        value = self.new_sim.value(new_net)
        signature = (~value if inverted else value).tobytes()
        nets = [net for net in self.signatures.get(signature, []) if net not in self.repurposed]
        if anchor is not None:
            nets = sorted(nets, key=lambda net: distance(self.where(net), anchor))
        return nets[:6]

    def find_equal(self, new_net, anchor):
        for inverted in (False, True):
            for net in self.candidates(new_net, anchor, inverted):
                if self.prover.equal(net, new_net, inverted):
                    return net, inverted
        return None, False

    def new_name(self, kind):
        self.count += 1
        return '%s%s_%d' % (self.prefix, kind, self.count)

    def build(self, new_net, anchor):
        """Routed net that carries the function of a net of the new netlist."""
        if new_net in self.built:
            return self.built[new_net]
        key = self.new.source_key(new_net)
        owner, pin = self.new.driver.get(new_net, (None, None))
        if key is not None and key.startswith('reg:') and owner not in self.old.instances:
            result = self.add_flop(owner, pin, anchor)
        else:
            existing, inverted = self.find_equal(new_net, anchor)
            twin = None
            if existing is None:
                twin = self.find_built(new_net)
            if twin is not None:
                result = self.built[twin]
            elif existing is not None and not inverted:
                self.reused.add(existing)
                result = 'old:' + existing
            elif existing is not None:
                self.reused.add(existing)
                result = self.add_cell('sg13g2_inv_1', {'A': 'old:' + existing}, 'Y')
            elif owner == 'alias':
                result = self.build(pin, anchor)
            elif key is not None:
                raise SystemExit('patch: no routed net carries %s (%s)' % (new_net, key))
            else:
                master, pins = self.new.instances[owner]
                cell = self.new.library.cells[master]
                inputs = {name: self.build(pins[name], anchor) for name in sorted(cell['inputs']) if name in pins}
                result = self.add_cell(master, inputs, pin)
        self.built[new_net] = result
        if result.startswith('new:'):
            self.built_signatures[self.new_sim.value(new_net).tobytes()].append(new_net)
        return result

    def find_built(self, new_net):
        """A net already built for another net of the new netlist with the same function."""
        for other in self.built_signatures.get(self.new_sim.value(new_net).tobytes(), []):
            if self.prover.equal(other, new_net, both_new=True):
                return other
        return None

    def add_cell(self, master, inputs, output):
        name = self.new_name('cell')
        net = 'new:' + self.new_name('net')
        self.cells.append((name, master, dict(inputs, **{output: net})))
        return net

    def add_flop(self, register, pin, anchor):
        master, pins = self.new.instances[register]
        net = 'new:' + self.new_name('net')
        self.built[pins[pin]] = net
        connections = {pin: net}
        for name, value in pins.items():
            if name in ('CLK', pin):
                continue
            connections[name] = self.build(value, anchor)
        self.flops.append((register, master, connections))
        return net

    def fix(self, instance, pin, new_net, anchor):
        """Make a pin of the routed netlist carry a net of the new netlist."""
        if (instance, pin) in self.fixed:
            return
        self.fixed.add((instance, pin))
        old_net = self.old.instances[instance][1][pin]
        if self.old_sim.value(old_net).tobytes() == self.new_sim.value(new_net).tobytes() \
                and self.prover.equal(old_net, new_net):
            return
        # Keep a gate of the same function that drives this pin alone, and fix its inputs. A
        # buffer is passed only where the patch reads neither its output nor, for a port's own
        # buffer, takes the port away from it.
        owner, out_pin = self.old.driver.get(old_net, (None, None))
        while owner in self.old.instances and self.old.is_buffer(owner) and len(self.old.loads[old_net]) == 1 \
                and old_net not in self.reused \
                and self.old.driver.get(self.old.instances[owner][1]['A'], (None, None))[0] != 'port':
            self.repurposed.add(old_net)
            instance, pin = owner, 'A'
            old_net = self.old.instances[owner][1]['A']
            owner, out_pin = self.old.driver.get(old_net, (None, None))
        new_owner, new_pin = self.new.driver.get(new_net, (None, None))
        while new_owner in self.new.instances and self.new.is_buffer(new_owner):
            new_net = self.new.instances[new_owner][1]['A']
            new_owner, new_pin = self.new.driver.get(new_net, (None, None))
        if owner in self.old.instances and new_owner in self.new.instances \
                and self.old.kind(owner) == 'gate' and self.new.kind(new_owner) == 'gate' \
                and len(self.old.loads[old_net]) == 1 and old_net not in self.reused:
            self.repurposed.add(old_net)
            old_master, old_pins = self.old.instances[owner]
            new_master, new_pins = self.new.instances[new_owner]
            old_cell = self.old.library.cells[old_master]
            new_cell = self.new.library.cells[new_master]
            if old_cell['outputs'] == new_cell['outputs'] and len(old_cell['outputs']) == 1:
                for name in sorted(new_cell['inputs']):
                    self.fix(owner, name, new_pins[name], anchor)
                return
        self.reconnects.append((instance, pin, self.build(new_net, anchor)))


def distance(a, b):
    if a is None or b is None:
        return math.inf
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def read_positions(path):
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    positions = {}
    for match in re.finditer(r'-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', section):
        positions[match.group(1).replace('\\', '')] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return positions


def sinks(netlist):
    """Each input pin whose value the design keeps: registers, macros and output ports."""
    found = {}
    for name, (master, pins) in netlist.instances.items():
        if netlist.kind(name) != 'source':
            continue
        cell = netlist.library.cells[master]
        for pin, net in pins.items():
            base = netlist.pin_base(pin)
            if base in cell['inputs'] and base not in ('CLK', 'SCD', 'SCE') and not base.endswith('CLK'):
                found[(name, pin)] = net
    for port in netlist.outputs:
        found[('port', port)] = netlist.aliases.get(port, port)
    return found


def main():
    parser = argparse.ArgumentParser(description='functional patch of a routed netlist')
    parser.add_argument('--routed', required=True, help='netlist of the routed database')
    parser.add_argument('--def', dest='def_file', required=True, help='DEF of the routed database')
    parser.add_argument('--new', required=True, help='synthesized netlist of the changed RTL')
    parser.add_argument('--lib', nargs='+', required=True)
    parser.add_argument('--hold', nargs='*', default=['scan_en=0'], help='ports held, as in functional mode')
    parser.add_argument('--skip-ports', nargs='*', default=['scan_out'], help='output ports left out')
    parser.add_argument('--check', nargs='*', default=[], help='instance prefixes whose sinks are proved')
    parser.add_argument('--words', type=int, default=64)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    print('patch: reading the libraries')
    library = Library(args.lib)
    print('patch: reading %s and %s' % (args.routed, args.new))
    old = Netlist(args.routed, library)
    new = Netlist(args.new, library)
    positions = read_positions(args.def_file)
    held = {'port:' + item.split('=')[0]: int(item.split('=')[1]) for item in args.hold}
    patch = Patch(old, new, positions, args.words, args.seed, held, args.prefix)

    # Sinks of the new netlist that differ from the routed one
    old_sinks = sinks(old)
    new_sinks = sinks(new)
    print('patch: %d sinks in the routed netlist, %d in the new one' % (len(old_sinks), len(new_sinks)))
    changed = []
    for key, new_net in sorted(new_sinks.items()):
        instance, pin = key
        if instance != 'port' and instance not in old.instances:
            continue
        if instance == 'port' and any(pin.startswith(prefix) for prefix in args.skip_ports):
            continue
        if key not in old_sinks:
            raise SystemExit('patch: %s/%s has no pin in the routed netlist' % key)
        old_net = old_sinks[key]
        differ = patch.old_sim.value(old_net).tobytes() != patch.new_sim.value(new_net).tobytes()
        if not differ and any(instance.startswith(prefix) for prefix in args.check):
            differ = not patch.prover.equal(old_net, new_net)
        if differ:
            changed.append((instance, pin, new_net))
    print('patch: %d sinks change function' % len(changed))
    for instance, pin, _ in changed:
        print('  changed %s/%s' % (instance, pin))

    patch.index_old()
    for instance, pin, new_net in changed:
        if instance == 'port':
            raise SystemExit('patch: output port %s changes function' % pin)
        patch.fix(instance, pin, new_net, positions.get(instance))

    # Registers that only the new netlist has
    for name in sorted(new.instances):
        if name not in old.instances and new.kind(name) == 'source':
            master, pins = new.instances[name]
            output = [pin for pin in pins if new.pin_base(pin) in library.cells[master]['outputs']][0]
            patch.build(pins[output], None)

    write(patch, args.out)
    print('patch: %d new cells, %d new flops, %d pins reconnected, %d proofs' % (
        len(patch.cells), len(patch.flops), len(patch.reconnects), patch.prover.proofs))


def write(patch, path):
    with open(path, 'w') as out:
        for register, master, pins in patch.flops:
            out.write('flop %s %s\n' % (register, master))
            for pin, net in sorted(pins.items()):
                out.write('pin %s %s %s\n' % (register, pin, net))
        for name, master, pins in patch.cells:
            out.write('cell %s %s\n' % (name, master))
            for pin, net in sorted(pins.items()):
                out.write('pin %s %s %s\n' % (name, pin, net))
        for instance, pin, net in patch.reconnects:
            out.write('connect %s %s %s\n' % (instance, pin, net))


if __name__ == '__main__':
    main()
