#!/usr/bin/env python3
"""Functional patch between two synthesized netlists of one level, as a list for the ECO stage.

Every net gets a structural signature: its driving cell's type with the signatures of its
inputs, down to registers, ports, block outputs and ties. A gate of the new netlist whose
output has no equal in the old one belongs to the patch. Registers keep their names, so a
register, block pin or output port whose input signature changed is rewired, and an old gate
whose output has no equal in the new netlist is dead.
"""

import argparse
import json
import random
import re
import sys
from collections import Counter, defaultdict


class PatchError(Exception):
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
        raise PatchError("no cells in the Liberty files")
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
        raise PatchError(f"{path}: no module")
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
            raise PatchError(f"{path}: assign statements are not handled")
        if len(tokens) < 3 or tokens[2] != '(':
            raise PatchError(f"{path}: unparsed statement: {statement.strip()[:80]}")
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
            raise PatchError(f"{path}: two cells named {name}")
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
                raise PatchError(f"{path}: no Liberty cell {cell_type}")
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
            raise PatchError(f"{cell_type} has no pin {pin}")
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
            raise PatchError(f"{cell_type}/{pin} has no function")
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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--prefix', default='eco1_')
    parser.add_argument('--bits', type=int, default=65536)
    parser.add_argument('--tcl', required=True, help='patch list for the ECO stage')
    parser.add_argument('--json', required=True, help='patch figures')
    arguments = parser.parse_args()

    try:
        library = Library(arguments.liberty)
        old = Level(arguments.old, library)
        new = Level(arguments.new, library)
        if old.ports != new.ports:
            raise PatchError("the netlists' ports differ")

        # Values under random patterns, leaves shared by name
        patterns = Patterns(arguments.bits, 1)
        old.simulate(patterns)
        new.simulate(patterns)

        # Old nets that a new net may reuse
        # A net that is nearly constant under the patterns could match by chance, so only
        # ties and nets with both values often enough are taken.
        least = arguments.bits // 1024
        reusable = {}
        for net in sorted(old.value):
            value = old.value[net]
            ones = bin(value).count('1')
            if least <= ones <= arguments.bits - least or net.startswith("1'b"):
                reusable.setdefault(value, net)
            elif net in old.driver and old.kind(old.driver[net][0]) == 'gate' \
                    and old.cells[old.driver[net][0]][0].startswith('sg13g2_tie'):
                reusable.setdefault(value, net)

        # Kept registers and blocks whose inputs changed
        kept = [cell for cell in sorted(new.cells) if new.kind(cell) != 'gate' and cell in old.cells]
        added_registers = [cell for cell in sorted(new.cells) if new.kind(cell) != 'gate' and cell not in old.cells]
        for cell in old.cells:
            if old.kind(cell) != 'gate' and cell not in new.cells:
                raise PatchError(f"register or block {cell} is gone; not handled")
        changed = []
        unchanged = []
        for cell in kept:
            old_inputs = dict(old.inputs(cell))
            for pin, net in new.inputs(cell):
                if pin not in old_inputs:
                    raise PatchError(f"{cell}/{pin} is new on a kept cell")
                if old.value[old_inputs[pin]] != new.value[net]:
                    changed.append((cell, pin, net))
                else:
                    unchanged.append((cell, pin, old_inputs[pin]))
        for port, direction in new.ports.items():
            if direction == 'output' and old.value.get(port) != new.value.get(port):
                raise PatchError(f"output port {port} changed; not handled")

        # New cells as name: (type, [(pin, net, fresh)])
        patch = {}
        connection_of = {}

        def fresh_name(net):
            driver = new.driver.get(net)
            if driver and new.kind(driver[0]) == 'register':
                return net
            return arguments.prefix + net.strip('_').replace('.', '_')

        def copy_cones(nets):
            """The new netlist's cones of nets, back to reusable old nets."""
            stack = list(nets)
            while stack:
                net = stack.pop()
                if net in connection_of:
                    continue
                value = new.value[net]
                driver = new.driver.get(net, (None,))[0]
                if value in reusable and driver not in added_registers:
                    connection_of[net] = (reusable[value], 0)
                    continue
                if driver is None:
                    raise PatchError(f"new net {net} has no driver and no old equal")
                connection_of[net] = (fresh_name(net), 1)
                if new.kind(driver) == 'gate':
                    stack.extend(source for _, source in new.inputs(driver))
                    patch[driver] = None

        copy_cones(net for cell in added_registers for _, net in new.inputs(cell))
        for cell in added_registers:
            patch[cell] = None
        for cell in list(patch):
            connections = []
            for pin, net in new.bit_pins(cell):
                if net not in connection_of:
                    connection_of[net] = (fresh_name(net), 1)
                connections.append((pin, *connection_of[net]))
            patch[cell] = (new.cells[cell][0], connections)

        # Changed pins of kept cells
        # Where the new function only adds ones to the old net (or only removes them), the
        # difference is a product of old nets and new register outputs, found greedily on the
        # patterns, and one OR (or AND NOT) puts it on the old net. Otherwise the new cone is
        # copied.
        pool = []
        for value, net in reusable.items():
            pool.append((value, net, False))
            pool.append((~value & patterns.mask, net, True))
        for cell in added_registers:
            for pin, net in new.bit_pins(cell):
                if new.library.direction(new.cells[cell][0], pin) == 'output':
                    pool.append((new.value[net], net, False))
                    pool.append((~new.value[net] & patterns.mask, net, True))

        def product(target, limit=6):
            chosen = []
            current = patterns.mask
            while current != target:
                best = None
                for value, net, inverted in pool:
                    if value & target != target:
                        continue
                    reduced = current & value
                    if reduced == current:
                        continue
                    count = reduced.bit_count()
                    if best is None or count < best[0]:
                        best = (count, net, inverted, reduced)
                if best is None or len(chosen) == limit:
                    return None
                chosen.append((best[1], best[2]))
                current = best[3]
            return chosen

        groups = defaultdict(list)
        for cell, pin, net in changed:
            old_net = dict(old.inputs(cell))[pin]
            groups[(old_net, net)].append((cell, pin))
        rectified = {}
        copied = []
        for (old_net, net), pins in sorted(groups.items()):
            before, after = old.value[old_net], new.value[net]
            rises, falls = after & ~before, before & ~after
            literals = None
            if rises and not falls:
                literals, mode = product(rises), 'rise'
            elif falls and not rises:
                literals, mode = product(falls), 'fall'
            if literals:
                rectified[(old_net, net)] = (mode, literals)
            else:
                copied.append(net)
        copy_cones(copied)
        for cell in [driver for driver in patch if patch[driver] is None]:
            patch[cell] = (new.cells[cell][0], [(pin, *connection_of.setdefault(net, (fresh_name(net), 1)))
                                                for pin, net in new.bit_pins(cell)])

        # The products again under patterns of another seed
        check = Patterns(arguments.bits, 2)
        old_check = Level(arguments.old, library)
        new_check = Level(arguments.new, library)
        old_check.simulate(check)
        new_check.simulate(check)
        for (old_net, net), (mode, literals) in rectified.items():
            term = check.mask
            for literal, inverted in literals:
                value = (new_check if literal not in old.value else old_check).value[literal]
                term &= ~value if inverted else value
            before = old_check.value[old_net]
            result = before | term if mode == 'rise' else before & ~term
            if result & check.mask != new_check.value[net]:
                raise PatchError(f"the product for {net} fails under the second patterns")

        # Terms, with the literals common to every term made once
        counter = iter(range(1, 10000))

        def make(cell_type, inputs, output_pin):
            name = f"{arguments.prefix}rect_{next(counter)}"
            output = f"{name}_out"
            patch[name] = (cell_type, [(pin, net, fresh) for pin, (net, fresh) in inputs.items()]
                           + [(output_pin, output, 1)])
            return output

        inverted_nets = {}

        def literal_net(net, inverted):
            fresh = int(net not in old.value)
            if not inverted:
                return net, fresh
            if net not in inverted_nets:
                inverted_nets[net] = make('sg13g2_inv_1', {'A': (net, fresh)}, 'Y')
            return inverted_nets[net], 1

        def conjunction(nets):
            while len(nets) > 1:
                width = min(4, len(nets))
                cell_type = {2: 'sg13g2_and2_1', 3: 'sg13g2_and3_1', 4: 'sg13g2_and4_1'}[width]
                inputs = dict(zip('ABCD', nets[:width]))
                nets = [(make(cell_type, inputs, 'X'), 1)] + nets[width:]
            return nets[0]

        common = {}
        for mode, literals in rectified.values():
            common[mode] = set(literals) if mode not in common else common[mode] & set(literals)
        common_net = {}
        for mode, literals in sorted(common.items()):
            if len(literals) > 1 and sum(1 for key in rectified.values() if key[0] == mode) > 1:
                common_net[mode] = conjunction([literal_net(*literal) for literal in sorted(literals)])
        rewired = []
        for (old_net, net), (mode, literals) in sorted(rectified.items()):
            shared = common_net.get(mode)
            rest = [literal for literal in literals if not (shared and literal in common[mode])]
            term = conjunction(([shared] if shared else []) + [literal_net(*literal) for literal in rest])
            if mode == 'rise':
                output = make('sg13g2_or2_1', {'A': (old_net, 0), 'B': term}, 'X')
            else:
                output = make('sg13g2_nor2b_1', {'A': term, 'B_N': (old_net, 0)}, 'Y')
            for cell, pin in groups[(old_net, net)]:
                rewired.append((cell, pin, output, old_net))
        for net in copied:
            for cell, pin in groups[[key for key in groups if key[1] == net][0]]:
                rewired.append((cell, pin, connection_of[net][0], dict(old.inputs(cell))[pin]))
        rewired.sort()

        # Dead cells: old gates that drive no kept pin and no reused net
        live = set()
        stack = [net for _, _, net in unchanged]
        stack += [port for port, direction in old.ports.items() if direction == 'output']
        stack += [net for _, connections in patch.values() for _, net, fresh in connections if not fresh]
        while stack:
            net = stack.pop()
            if net not in old.driver:
                continue
            cell = old.driver[net][0]
            if cell in live or old.kind(cell) != 'gate':
                continue
            live.add(cell)
            stack.extend(source for _, source in old.inputs(cell))
        removed = sorted(cell for cell in old.cells if old.kind(cell) == 'gate' and cell not in live)
        added = sorted(patch)
    except (OSError, PatchError, KeyError, IndexError, ValueError, SyntaxError) as error:
        print(f"eco_patch: cannot make the patch: {error!r}", file=sys.stderr)
        return 2

    # Instance names in the database: registers and named cells keep theirs, and the
    # synthesized gates and the terms get the prefix
    def instance(cell):
        if cell.startswith(arguments.prefix) or not cell.startswith('_'):
            return cell
        return arguments.prefix + cell.strip('_')

    kinds = Counter(patch[cell][0] for cell in added)
    dead = Counter(old.cells[cell][0] for cell in removed)
    with open(arguments.tcl, 'w') as out:
        out.write("# Generated by scripts/eco_patch.py from the two synthesized netlists\n")
        out.write(f"# old {arguments.old}\n# new {arguments.new}\n")
        out.write("set patch_cells {\n")
        for cell in added:
            out.write(f"  {{{{{instance(cell)}}} {patch[cell][0]}}}\n")
        out.write("}\nset patch_connections {\n")
        for cell in added:
            for pin, net, fresh in patch[cell][1]:
                out.write(f"  {{{{{instance(cell)}}} {{{pin}}} {{{net}}} {fresh}}}\n")
        out.write("}\nset patch_rewired {\n")
        for cell, pin, net, old_net in rewired:
            out.write(f"  {{{{{cell}}} {{{pin}}} {{{net}}} {{{old_net}}}}}\n")
        out.write("}\nset patch_dead {\n")
        for cell in removed:
            out.write(f"  {{{cell}}}\n")
        out.write("}\n")
    figures = {
        'added': len(added), 'added_by_kind': dict(sorted(kinds.items())),
        'dead': len(removed), 'dead_by_kind': dict(sorted(dead.items())),
        'rewired': [f"{cell}/{pin}" for cell, pin, _, _ in rewired],
        'new_registers': added_registers,
    }
    with open(arguments.json, 'w') as out:
        json.dump(figures, out, indent=1)
    print(f"patch: {len(added)} cells added, {len(removed)} dead, {len(rewired)} pins rewired")
    for cell_type, count in sorted(kinds.items()):
        print(f"  added {cell_type} {count}")
    for cell_type, count in sorted(dead.items()):
        print(f"  dead {cell_type} {count}")
    return 0


if __name__ == '__main__':
    sys.exit(main())
