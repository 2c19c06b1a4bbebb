#!/usr/bin/env python3
"""Connections that a metal-only change must make, from the base and the resynthesized netlist.

Registers, blocks and ports keep their names in both netlists, and every net takes a value
under random patterns at those leaves. A revision tie whose loads moved to its partner is
listed first and applied to the base. A kept pin whose input still differs then gets a term:
the new function must be the old net with ones added, and the added ones must be a product of
old nets, which is found greedily on the patterns and checked again under another seed.
"""

import argparse
import json
import random
import re
import sys
from collections import Counter, defaultdict


class DerivationError(Exception):
    pass


# Liberty pin directions

def read_liberty(paths):
    directions = defaultdict(dict)
    functions = defaultdict(dict)
    cell_re = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
    pin_re = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)')
    direction_re = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
    function_re = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = cell_re.match(line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = pin_re.match(line)
                if match:
                    pin = match.group(2)
                    continue
                match = direction_re.match(line)
                if match and cell and pin and pin not in directions[cell]:
                    directions[cell][pin] = match.group(1)
                match = function_re.match(line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    if not directions:
        raise DerivationError("no cells in the Liberty files")
    return directions, functions


# Netlist

TOKEN_RE = re.compile(r'\\\S+(?:\s*\[\d+\])?|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+\'[bhd][0-9a-fA-F]+|\d+|[{}(),;.\[\]:]|\S')


def net_name(token):
    return token[1:] if token.startswith('\\') else token


def expand_connection(tokens, buses):
    """A pin's expression as a list of bit nets, most significant first."""
    bits = []
    for token in tokens:
        if token in ('{', '}', ','):
            continue
        if re.match(r"\d+'[bh]", token):
            width, value = token.split("'")
            number = int(value[1:], 16 if value[0] == 'h' else 2)
            bits.extend(f"1'b{(number >> i) & 1}" for i in reversed(range(int(width))))
            continue
        name = net_name(token)
        if name in buses:
            high, low = buses[name]
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{i}]" for i in range(high, low + step, step))
        else:
            bits.append(name)
    return bits


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    module = re.search(r'\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule', text, re.S)
    if not module:
        raise DerivationError(f"{path}: no module")
    body = module.group(3)
    ports = {}
    buses = {}
    cells = {}
    for statement in body.split(';'):
        tokens = TOKEN_RE.findall(statement)
        if not tokens:
            continue
        head = tokens[0]
        if head in ('input', 'output', 'inout', 'wire'):
            rest = tokens[1:]
            if rest and rest[0] == '[':
                high, low = int(rest[1]), int(rest[3])
                for token in rest[5:]:
                    if token != ',':
                        buses[net_name(token)] = (high, low)
                        if head != 'wire':
                            for i in range(min(high, low), max(high, low) + 1):
                                ports[f"{net_name(token)}[{i}]"] = head
            else:
                for token in rest:
                    if token != ',' and head != 'wire':
                        ports[net_name(token)] = head
            continue
        if head == 'assign':
            raise DerivationError(f"{path}: assign statements are not handled")
        if len(tokens) < 3 or tokens[2] != '(':
            raise DerivationError(f"{path}: unparsed statement: {statement.strip()[:80]}")
        cell_type, name = head, net_name(tokens[1])
        pins = {}
        i = 3
        while i < len(tokens):
            if tokens[i] == '.':
                pin = tokens[i + 1]
                depth = 0
                j = i + 2
                expression = []
                while True:
                    token = tokens[j]
                    if token == '(':
                        depth += 1
                        if depth == 1:
                            j += 1
                            continue
                    elif token == ')':
                        depth -= 1
                        if depth == 0:
                            break
                    expression.append(token)
                    j += 1
                pins[pin] = expand_connection(expression, buses)
                i = j + 1
            else:
                i += 1
        if name in cells:
            raise DerivationError(f"{path}: two cells named {name}")
        cells[name] = (cell_type, pins)
    return ports, cells


FUNCTION_OPERATORS = str.maketrans({'!': '~', '*': '&', '+': '|'})


class Level:
    """One netlist with its drivers, sinks and the values of its nets under random patterns."""

    def __init__(self, path, library):
        self.ports, self.cells = read_netlist(path)
        self.library = library
        self.driver = {}
        self.sinks = defaultdict(list)
        for name, (cell_type, pins) in self.cells.items():
            if cell_type not in library.directions:
                raise DerivationError(f"{path}: no Liberty cell {cell_type}")
            for pin, net in self.bit_pins(name):
                if library.direction(cell_type, pin) == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))
        self.value = {}

    def bit_pins(self, cell):
        cell_type, pins = self.cells[cell]
        for pin, bits in pins.items():
            for index, net in enumerate(bits):
                yield (pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"), net

    def inputs(self, cell):
        cell_type = self.cells[cell][0]
        return [(pin, net) for pin, net in self.bit_pins(cell)
                if self.library.direction(cell_type, pin) != 'output']

    def kind(self, cell):
        return self.library.kind(self.cells[cell][0])

    def leaf_key(self, net):
        if net.startswith("1'b"):
            return None
        if net not in self.driver:
            return ('port', net)
        cell, pin = self.driver[net]
        if self.kind(cell) == 'gate':
            return None
        return (self.kind(cell), cell, pin)

    def simulate(self, patterns):
        """Values of every net; leaves of the same name get the same random value in both levels."""
        stack = list(self.driver) + list(self.sinks)
        while stack:
            net = stack[-1]
            if net in self.value:
                stack.pop()
                continue
            if net.startswith("1'b"):
                self.value[net] = patterns.mask if net == "1'b1" else 0
                stack.pop()
                continue
            key = self.leaf_key(net)
            if key is not None:
                self.value[net] = patterns.leaf(key)
                stack.pop()
                continue
            cell, pin = self.driver[net]
            inputs = dict(self.inputs(cell))
            missing = [source for source in inputs.values() if source not in self.value]
            if missing:
                stack.extend(missing)
                continue
            values = {input_pin: self.value[source] for input_pin, source in inputs.items()}
            self.value[net] = self.library.evaluate(self.cells[cell][0], pin, values, patterns.mask)
            stack.pop()


class Library:
    def __init__(self, paths):
        self.directions, self.functions = read_liberty(paths)

    def direction(self, cell_type, pin):
        table = self.directions[cell_type]
        if pin in table:
            return table[pin]
        base = re.sub(r'\[\d+\]$', '', pin)
        if base not in table:
            raise DerivationError(f"{cell_type} has no pin {pin}")
        return table[base]

    def kind(self, cell_type):
        if not cell_type.startswith('sg13g2_'):
            return 'block'
        if 'Q' in self.directions[cell_type] and 'CLK' in self.directions[cell_type]:
            return 'register'
        return 'gate'

    def evaluate(self, cell_type, pin, values, mask):
        if 'GATE' in self.directions[cell_type]:
            return values['CLK'] & (values['GATE'] | values.get('SCE', 0)) & mask
        function = self.functions[cell_type].get(pin)
        if function is None:
            raise DerivationError(f"{cell_type}/{pin} has no function")
        if function in ('0', '1'):
            return mask if function == '1' else 0
        return eval(function.translate(FUNCTION_OPERATORS), {}, dict(values)) & mask


class Patterns:
    def __init__(self, bits, seed):
        self.bits = bits
        self.mask = (1 << bits) - 1
        self.seed = seed
        self.cache = {}

    def leaf(self, key):
        if key not in self.cache:
            self.cache[key] = random.Random(f"{self.seed}:{key}").getrandbits(self.bits)
        return self.cache[key]




def rebuild(level):
    level.driver = {}
    level.sinks = defaultdict(list)
    for name, (cell_type, _) in level.cells.items():
        for pin, net in level.bit_pins(name):
            if level.library.direction(cell_type, pin) == 'output':
                level.driver[net] = (name, pin)
            else:
                level.sinks[net].append((name, pin))
    level.value = {}


def output_net(level, cell):
    for pin, net in level.bit_pins(cell):
        if level.library.direction(level.cells[cell][0], pin) == 'output':
            return pin, net
    raise DerivationError(f"{cell} has no output")


def tie_moves(old, new, pattern):
    """Revision ties whose loads moved from one cell of a pair to the other."""
    moves = []
    pairs = defaultdict(dict)
    for cell in old.cells:
        match = re.match(pattern, cell)
        if match:
            pairs[match.group(1)][match.group(2)] = cell
    if not pairs:
        raise DerivationError(f"no revision ties match {pattern}")
    for bit, cells in sorted(pairs.items(), key=lambda item: int(item[0])):
        if set(cells) != {'high', 'low'}:
            raise DerivationError(f"revision bit {bit} has no pair of ties: {sorted(cells.values())}")
        loaded_old = [kind for kind, cell in cells.items() if old.sinks.get(output_net(old, cell)[1])]
        for cell in cells.values():
            if cell not in new.cells:
                raise DerivationError(f"revision tie {cell} is gone from the new netlist")
        loaded_new = [kind for kind, cell in cells.items() if new.sinks.get(output_net(new, cell)[1])]
        if len(loaded_old) != 1 or len(loaded_new) != 1:
            raise DerivationError(f"revision bit {bit}: loads on {loaded_old} before and {loaded_new} after")
        if loaded_old != loaded_new:
            source, target = cells[loaded_old[0]], cells[loaded_new[0]]
            source_pin, net = output_net(old, source)
            target_pin, spare_net = output_net(old, target)
            moves.append({'bit': int(bit), 'net': net, 'from': [source, source_pin], 'to': [target, target_pin],
                          'loads': sorted(old.sinks[net]), 'value': 1 if loaded_new[0] == 'high' else 0})
    return moves


def apply_moves(level, moves):
    for move in moves:
        source, source_pin = move['from']
        target, target_pin = move['to']
        source_type, source_pins = level.cells[source]
        target_type, target_pins = level.cells[target]
        loaded, free = source_pins[source_pin], target_pins[target_pin]
        source_pins[source_pin] = free
        target_pins[target_pin] = loaded
    rebuild(level)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--old', required=True, help='the base netlist')
    parser.add_argument('--new', required=True, help='the resynthesized netlist')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--revision', default=r'^u_ring\.u_register_file\.gen_revision\[(\d+)\]\.u_bit\.u_(high|low)$')
    parser.add_argument('--bits', type=int, default=1 << 18)
    parser.add_argument('--max-literals', type=int, default=6)
    parser.add_argument('--fanout-limit', type=int, default=8, help='a literal must have room for one more sink')
    parser.add_argument('--json', required=True)
    parser.add_argument('--tcl', required=True, help='the same lists for the layout stage')
    arguments = parser.parse_args()

    try:
        library = Library(arguments.liberty)
        old = Level(arguments.old, library)
        new = Level(arguments.new, library)
        if old.ports != new.ports:
            raise DerivationError("the netlists' ports differ")
        for cell in old.cells:
            if old.kind(cell) != 'gate' and cell not in new.cells:
                raise DerivationError(f"register or block {cell} is gone")
        added = [cell for cell in new.cells if new.kind(cell) != 'gate' and cell not in old.cells]
        if added:
            raise DerivationError(f"new registers or blocks, which spare gates alone can't make: {added[:5]}")

        moves = tie_moves(old, new, arguments.revision)
        apply_moves(old, moves)

        # Values under random patterns, leaves shared by name
        patterns = Patterns(arguments.bits, 1)
        old.simulate(patterns)
        new.simulate(patterns)

        # Kept registers, blocks and output ports whose inputs differ
        groups = defaultdict(list)
        for cell in sorted(new.cells):
            if new.kind(cell) == 'gate':
                continue
            old_inputs = dict(old.inputs(cell))
            for pin, net in new.inputs(cell):
                if pin not in old_inputs:
                    raise DerivationError(f"{cell}/{pin} is new on a kept cell")
                if old.value[old_inputs[pin]] != new.value[net]:
                    groups[(old_inputs[pin], net)].append((cell, pin))
        for port, direction in new.ports.items():
            if direction == 'output' and old.value.get(port) != new.value.get(port):
                raise DerivationError(f"output port {port} changed; not handled")

        # Literals: old nets with both values often enough, so that none matches by chance,
        # and with room under the fanout limit. An address decode of eight bits with the
        # response status is one in 1,024.
        least = arguments.bits >> 14
        moved_cone = set()
        stack = [move['net'] for move in moves]
        while stack:
            net = stack.pop()
            if net in moved_cone:
                continue
            moved_cone.add(net)
            for cell, _ in old.sinks.get(net, []):
                if old.kind(cell) == 'gate':
                    stack.append(output_net(old, cell)[1])
        pool = {}
        for net, value in sorted(old.value.items()):
            ones = value.bit_count()
            if net.startswith("1'b") or not least <= ones <= arguments.bits - least:
                continue
            if len(old.sinks.get(net, [])) >= arguments.fanout_limit:
                continue
            # A term leans on no logic that a moved tie changed
            if net in moved_cone:
                continue
            pool.setdefault((value, False), net)
            pool.setdefault((~value & patterns.mask, True), net)

        def product(target):
            chosen = []
            current = patterns.mask
            while current != target:
                best = None
                for (value, inverted), net in pool.items():
                    if value & target != target:
                        continue
                    reduced = current & value
                    if reduced == current:
                        continue
                    # A register or port beats a gate of the same count, since it says where
                    # the term starts, and a net as it is beats an inverted one
                    count = (reduced.bit_count(), net in old.driver and old.kind(old.driver[net][0]) == 'gate',
                             inverted)
                    if best is None or count < best[0]:
                        best = (count, net, inverted, reduced)
                if best is None or len(chosen) == arguments.max_literals:
                    return None
                chosen.append((best[1], best[2]))
                current = best[3]
            return chosen

        terms = []
        for (old_net, net), pins in sorted(groups.items()):
            before, after = old.value[old_net], new.value[net]
            if before & ~after:
                raise DerivationError(f"{old_net} loses ones at {pins[:3]}; only added terms are handled")
            literals = product(after & ~before)
            if literals is None:
                raise DerivationError(f"no product of at most {arguments.max_literals} old nets gives the "
                                      f"added ones of {old_net}")
            terms.append({'net': old_net, 'new_net': net, 'driver': list(old.driver.get(old_net, ('port', old_net))),
                          'pins': [list(pin) for pin in pins],
                          'literals': [{'net': literal, 'inverted': inverted,
                                        'driver': list(old.driver.get(literal, ('port', literal)))}
                                       for literal, inverted in literals]})

        # The terms again under patterns of another seed
        check = Patterns(arguments.bits, 2)
        old_check = Level(arguments.old, library)
        new_check = Level(arguments.new, library)
        apply_moves(old_check, moves)
        old_check.simulate(check)
        new_check.simulate(check)
        for term in terms:
            value = check.mask
            for literal in term['literals']:
                bits = old_check.value[literal['net']]
                value &= ~bits if literal['inverted'] else bits
            if (old_check.value[term['net']] | value) & check.mask != new_check.value[term['new_net']]:
                raise DerivationError(f"the term for {term['net']} fails under the second patterns")
        for cell in new_check.cells:
            if new_check.kind(cell) == 'gate':
                continue
            old_inputs = dict(old_check.inputs(cell))
            for pin, net in new_check.inputs(cell):
                if old_check.value[old_inputs[pin]] != new_check.value[net] and \
                        not any([cell, pin] in term['pins'] for term in terms):
                    raise DerivationError(f"{cell}/{pin} differs under the second patterns only")
    except (OSError, DerivationError, KeyError, IndexError, ValueError, SyntaxError) as error:
        print(f"eco_connections: cannot derive the connections: {error!r}", file=sys.stderr)
        return 2

    with open(arguments.json, 'w') as out:
        json.dump({'generated_by': 'scripts/eco_connections.py', 'old': arguments.old, 'new': arguments.new,
                   'tie_moves': moves, 'terms': terms}, out, indent=1)
        out.write('\n')
    def braced(text):
        return '{' + text + '}'

    with open(arguments.tcl, 'w') as out:
        out.write("# Generated by scripts/eco_connections.py from the base and the resynthesized netlist\n")
        out.write("set eco_tie_moves {\n")
        for move in moves:
            out.write(f"  {{{move['bit']} {braced(move['net'])} {braced(move['from'][0])} {move['from'][1]} "
                      f"{braced(move['to'][0])} {move['to'][1]}}}\n")
        out.write("}\nset eco_terms {\n")
        for term in terms:
            pins = ' '.join(f"{{{braced(cell)} {pin}}}" for cell, pin in term['pins'])
            literals = ' '.join(f"{{{braced(literal['net'])} {int(literal['inverted'])} "
                                f"{braced(literal['driver'][0])} {literal['driver'][1]}}}"
                                for literal in term['literals'])
            out.write(f"  {{{braced(term['net'])} {braced(term['driver'][0])} {term['driver'][1]} "
                      f"{{{pins}}} {{{literals}}}}}\n")
        out.write("}\n")

    for move in moves:
        print(f"revision bit {move['bit']}: {move['net']} from {move['from'][0]} to {move['to'][0]} "
              f"({len(move['loads'])} loads)")
    for term in terms:
        text = ' & '.join(('!' if literal['inverted'] else '') + literal['net'] for literal in term['literals'])
        print(f"{term['net']} |= {text} at {len(term['pins'])} pins: "
              + ', '.join(f"{cell}/{pin}" for cell, pin in term['pins'][:4]))
    return 0


if __name__ == '__main__':
    sys.exit(main())
