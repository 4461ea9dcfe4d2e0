#!/usr/bin/env python3
import argparse
import gzip
import itertools
import os
import random
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

from pysat.solvers import Solver

GENERATED = re.compile(r"^_\d+_$")
PLAIN_FLOP = re.compile(r"^DFFHQNx(\d)_(ASAP7_75t_\w+)$")
SCAN_PINS = ("SE", "SI")
SCAN_OUTPUTS = ("scan_out",)
CLOCK_PORTS = ("clk", "ring_clk")
PREFIX = "late_"

# SIGNATURES
# Random words propose pairs of nets. In the first round every input is set in half of the patterns,
# and in each later round every input draws its own share of ones, so that wide terms and priority
# chains are seen in both states.
SHARES = (1, 2, -2, 4, -4)
ROUNDS = 12
WORD = 512
WIDTH = WORD * ROUNDS
MASK = (1 << WIDTH) - 1
RARE = 16                       # fewest ones or zeros of a word before the support also has to agree
CANDIDATES = 24                 # most frozen nets tried for one net of the changed netlist
SIMILAR_TRIES = 200             # most similar pairs tried
CONFLICTS = 20000               # a proof that needs more stays undecided, and the pair is not used


class PatchError(Exception):
    pass


# LIBERTY FUNCTIONS
# Parsed into trees of ("var", pin), ("const", bit), ("not", x), ("and", xs), ("or", xs), ("xor", xs).
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise PatchError(f"cannot read the function '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise PatchError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise PatchError(f"cannot read the function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        terms = [primary()]
        while peek() is not None and (peek() in ("*", "&") or peek() in ("!", "(") or re.match(r"[A-Za-z_01]", peek())):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = disjunction()
    if position != len(tokens):
        raise PatchError(f"cannot read the function '{text}'")
    return tree


def tree_pins(tree):
    kind = tree[0]
    if kind == "var":
        return {tree[1]}
    if kind == "const":
        return set()
    if kind == "not":
        return tree_pins(tree[1])
    return set().union(*(tree_pins(part) for part in tree[1]))


def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lines:
            for line in lines:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin:
                    functions.setdefault(cell, {})[pin] = parse_function(found.group(1))
    return functions


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "USE" and macro and pin and words[1] in ("POWER", "GROUND"):
                directions[macro].pop(pin, None)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return directions


# NETLISTS
class Cell:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.inputs = {}
        self.outputs = {}
        self.function = None


class Netlist:
    def __init__(self, path, directions, functions, rename=None):
        self.path = path
        self.rename = rename or {}
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.text = Path(path).read_text()
        self.read(directions)
        for cell in self.cells.values():
            table = functions.get(cell.master, {})
            if cell.outputs and all(pin in table and tree_pins(table[pin]) <= set(cell.inputs) for pin in cell.outputs):
                cell.function = {pin: table[pin] for pin in cell.outputs}
        self.order = self.topological()
        self.position = {name: index for index, name in enumerate(self.order)}

    def read(self, directions):
        text = self.text
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for kind, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
            bits = self.bits(width, names)
            if kind == "input":
                self.inputs += bits
            elif kind == "output":
                self.outputs += bits
            else:
                raise PatchError(f"{self.path}: inout port {bits[0]}")
        body = re.sub(r"^\s*(input|output|inout|wire)\s[^;]*;", "", body, flags=re.M)
        for master, name, pins in re.findall(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", body, re.S):
            name = unescape(name)
            name = self.rename.get(name, name)
            if master not in directions:
                raise PatchError(f"{self.path}: no LEF view of {master} ({name})")
            cell = Cell(name, master)
            for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins):
                if net == "":
                    continue
                # A bus pin takes a list of bit nets, the highest bit first.
                if net.startswith("{") and net.endswith("}"):
                    parts = re.split(r",\s*", net[1:-1].strip())
                    for index, part in enumerate(reversed(parts)):
                        self.connect(cell, directions, f"{pin}[{index}]", part)
                else:
                    self.connect(cell, directions, pin, net)
            if name in self.cells:
                raise PatchError(f"{self.path}: two cells named {name}")
            self.cells[name] = cell
        for port in self.inputs:
            self.driver[port] = ("", port)
        for port in self.outputs:
            self.loads[port].append(("", port))

    def connect(self, cell, directions, pin, net):
        if re.search(r"[{}']", net) or not net:
            raise PatchError(f"{self.path}: {cell.name}.{pin} connects to '{net}', which is not a plain net")
        net = unescape(net)
        direction = directions[cell.master].get(pin, directions[cell.master].get(pin.split("[")[0]))
        if direction == "OUTPUT":
            cell.outputs[pin] = net
            if net in self.driver:
                raise PatchError(f"{self.path}: {net} has two drivers")
            self.driver[net] = (cell.name, pin)
        elif direction == "INPUT":
            cell.inputs[pin] = net
            self.loads[net].append((cell.name, pin))
        else:
            raise PatchError(f"{self.path}: {cell.master}.{pin} has no signal direction")

    @staticmethod
    def bits(width, names):
        names = [name.strip() for name in names.split(",")]
        if not width:
            return names
        high, low = map(int, re.findall(r"\d+", width))
        step = 1 if high >= low else -1
        return [f"{name}[{index}]" for name in names for index in range(low, high + step, step)]

    # Combinational cells in an order where every driver comes before its loads.
    def topological(self):
        waiting = {}
        readers = defaultdict(list)
        ready = []
        for name, cell in self.cells.items():
            if cell.function is None:
                continue
            sources = {net for net in cell.inputs.values()
                       if net in self.driver and self.driver[net][0] and self.cells[self.driver[net][0]].function}
            waiting[name] = len(sources)
            for net in sources:
                readers[net].append(name)
            if not sources:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for net in self.cells[name].outputs.values():
                for reader in readers.get(net, []):
                    waiting[reader] -= 1
                    if waiting[reader] == 0:
                        ready.append(reader)
        stuck = [name for name, count in waiting.items() if count > 0]
        if stuck:
            raise PatchError(f"{self.path}: {len(stuck)} cells sit on a loop, such as {stuck[0]}")
        undriven = [net for cell in self.cells.values() for net in cell.inputs.values() if net not in self.driver]
        if undriven:
            raise PatchError(f"{self.path}: {len(undriven)} nets have no driver, such as {undriven[0]}")
        return order

    # Nets of the clock network: from the clock ports through buffers, inverters and clock gates.
    def clock_nets(self):
        nets = set()
        queue = [port for port in CLOCK_PORTS if port in self.inputs]
        while queue:
            net = queue.pop()
            if net in nets:
                continue
            nets.add(net)
            for name, pin in self.loads.get(net, []):
                if not name:
                    continue
                cell = self.cells[name]
                if cell.master.startswith("ICG") and pin == "CLK":
                    queue.extend(cell.outputs.values())
                elif cell.function and len(cell.inputs) == 1:
                    queue.extend(cell.outputs.values())
        return nets


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def anchored(name):
    return not GENERATED.match(name)


def source_word(key):
    generator = random.Random(key)
    word = 0
    for round in range(ROUNDS):
        share = generator.choice(SHARES) if round else 1
        draws = [generator.getrandbits(WORD) for _ in range(abs(share))]
        part = draws[0]
        for draw in draws[1:]:
            part = part | draw if share < 0 else part & draw
        word = (word << WORD) | part
    return word


def evaluate(tree, scope):
    kind = tree[0]
    if kind == "var":
        return scope[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return MASK ^ evaluate(tree[1], scope)
    values = [evaluate(part, scope) for part in tree[1]]
    result = values[0]
    for value in values[1:]:
        if kind == "and":
            result &= value
        elif kind == "or":
            result |= value
        else:
            result ^= value
    return result


def truth_table(tree, pins):
    size = 1 << len(pins)
    mask = (1 << size) - 1
    scope = {}
    for index, pin in enumerate(pins):
        scope[pin] = sum(1 << row for row in range(size) if row >> index & 1)

    def value(node):
        kind = node[0]
        if kind == "var":
            return scope[node[1]]
        if kind == "const":
            return mask if node[1] else 0
        if kind == "not":
            return mask ^ value(node[1])
        values = [value(part) for part in node[1]]
        result = values[0]
        for other in values[1:]:
            result = result & other if kind == "and" else result | other if kind == "or" else result ^ other
        return result

    return value(tree)


def source_key(netlist, net):
    name, pin = netlist.driver[net]
    return f"port {pin}" if not name else f"cell {name} {pin}"


# PAIRING
# Both netlists go into one solver. Ports and the outputs of registers, clock gates and macros of one
# name share a variable, every gate is encoded by its function, and a net is a literal, so that a
# buffer's output is its input's literal. A pair of nets is equal once both of the solver's calls on
# their difference come back unsatisfiable, and the pair is then added as two clauses, which keeps the
# later proofs short.
class Pairing:
    def __init__(self, frozen, changed):
        self.frozen = frozen
        self.changed = changed
        self.solver = Solver(name="cadical153")
        self.variables = 1
        self.true = 1
        self.solver.add_clause([self.true])
        self.sources = {}
        self.literals = {id(frozen): {}, id(changed): {}}
        self.values = {id(frozen): {}, id(changed): {}}
        self.supports = {}
        self.calls = 0
        self.undecided = 0
        self.model = None
        for netlist in (frozen, changed):
            self.encode(netlist)

    def variable(self):
        self.variables += 1
        return self.variables

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = (self.variable(), source_word(key))
        return self.sources[key]

    def encode(self, netlist):
        literals = self.literals[id(netlist)]
        values = self.values[id(netlist)]
        for net, (name, pin) in netlist.driver.items():
            if not name or netlist.cells[name].function is None:
                literals[net], values[net] = self.source(source_key(netlist, net))
        for name in netlist.order:
            cell = netlist.cells[name]
            scope = {pin: values[net] for pin, net in cell.inputs.items()}
            pins = {pin: literals[net] for pin, net in cell.inputs.items()}
            for pin, net in cell.outputs.items():
                tree = cell.function[pin]
                values[net] = evaluate(tree, scope)
                literals[net] = self.tseitin(tree, pins)

    def tseitin(self, tree, pins):
        kind = tree[0]
        if kind == "var":
            return pins[tree[1]]
        if kind == "const":
            return self.true if tree[1] else -self.true
        if kind == "not":
            return -self.tseitin(tree[1], pins)
        parts = [self.tseitin(part, pins) for part in tree[1]]
        while len(parts) > 1 and kind == "xor":
            a, b = parts[0], parts[1]
            out = self.variable()
            self.solver.add_clause([-out, a, b])
            self.solver.add_clause([-out, -a, -b])
            self.solver.add_clause([out, -a, b])
            self.solver.add_clause([out, a, -b])
            parts = [out] + parts[2:]
        if len(parts) == 1:
            return parts[0]
        # An OR is the complement of the AND of the complements.
        if kind == "or":
            parts = [-part for part in parts]
        out = self.variable()
        for part in parts:
            self.solver.add_clause([-out, part])
        self.solver.add_clause([out] + [-part for part in parts])
        return out if kind == "and" else -out

    def literal(self, netlist, net):
        return self.literals[id(netlist)][net]

    def value(self, netlist, net):
        return self.values[id(netlist)][net]

    # True, False, or None where the solver gave up.
    def equal(self, a, b):
        self.model = None
        if a == b:
            return True
        if a == -b:
            return False
        for assumption in ([a, -b], [-a, b]):
            self.calls += 1
            self.solver.conf_budget(CONFLICTS)
            answer = self.solver.solve_limited(assumptions=assumption)
            if answer is None:
                self.undecided += 1
                return None
            if answer:
                self.model = self.solver.get_model()
                return False
        self.solver.add_clause([-a, b])
        self.solver.add_clause([a, -b])
        return True

    # The first of the candidates proved equal to the literal. An assignment that tells the literal
    # from one candidate rules out every other candidate that it also tells apart.
    def first_equal(self, literal, candidates):
        candidates = list(candidates[:CANDIDATES])
        while candidates:
            key, other = candidates.pop(0)
            verdict = self.equal(literal, other)
            if verdict:
                return key
            if verdict is False and self.model is not None:
                value = self.seen_as(literal)
                candidates = [(rest, term) for rest, term in candidates if self.seen_as(term) == value]
        return None

    # The value of a literal in the last assignment that told two nets apart.
    def seen_as(self, literal):
        bit = self.model[abs(literal) - 1] > 0
        return bit if literal > 0 else not bit

    # Sources that a net's logic reads, for words too rare to tell functions apart.
    def support(self, netlist, net):
        key = (id(netlist), net)
        if key not in self.supports:
            name, pin = netlist.driver[net]
            if not name or netlist.cells[name].function is None:
                self.supports[key] = frozenset([source_key(netlist, net)])
            else:
                self.supports[key] = frozenset().union(*(self.support(netlist, other)
                                                         for other in netlist.cells[name].inputs.values()))
        return self.supports[key]


def trusted(word):
    ones = bin(word).count("1")
    return RARE <= ones <= WIDTH - RARE


class Patch:
    def __init__(self, frozen, changed, layout, scan_by_place=False, rename=None):
        self.frozen = frozen
        self.scan_by_place = scan_by_place
        self.changed_name = {target: name for name, target in (rename or {}).items()}
        self.changed = changed
        self.layout_cells = layout
        self.frozen_clocks = frozen.clock_nets()
        self.changed_clocks = changed.clock_nets()
        start = time.time()
        self.pairing = Pairing(frozen, changed)
        self.encode_time = time.time() - start
        self.lines = []
        self.new = []
        self.created = {}
        self.inverters = {}
        self.ties = {}
        self.reconnected = []
        self.sibling_of = {}
        self.added_loads = defaultdict(list)

    # Frozen nets that new logic may read: not a clock, not an input port before its buffer and not a
    # tie cell's output.
    def usable(self, net):
        if net in self.frozen_clocks or net in self.frozen.inputs:
            return False
        name, pin = self.frozen.driver[net]
        return not self.frozen.cells[name].master.startswith("TIE")

    def sweep(self):
        frozen, changed, pairing = self.frozen, self.changed, self.pairing
        start = time.time()
        # Outputs of registers and macros come first, then gates in the order of their drivers, and a
        # buffer's output only where no earlier net has its literal.
        by_value = defaultdict(list)
        seen = set()
        nets = [net for net, (name, pin) in frozen.driver.items() if name and frozen.cells[name].function is None]
        nets += [net for name in frozen.order for net in frozen.cells[name].outputs.values()]
        for net in nets:
            literal = pairing.literal(frozen, net)
            if literal in seen or not self.usable(net):
                continue
            seen.add(literal)
            by_value[pairing.value(frozen, net)].append(net)
        # Each net of the changed netlist gets the first frozen net proved equal to it, or else one
        # proved to be its complement.
        self.equal = {}
        self.complement = {}
        self.proved_frozen = set()
        nets = [net for net, (name, pin) in changed.driver.items() if not name or changed.cells[name].function is None]
        nets += [net for name in changed.order for net in changed.cells[name].outputs.values()]
        for net in nets:
            self.pair(net, by_value)
        self.sweep_time = time.time() - start

    def pair(self, net, by_value):
        frozen, changed, pairing = self.frozen, self.changed, self.pairing
        literal = pairing.literal(changed, net)
        word = pairing.value(changed, net)
        for table, candidates in ((self.equal, by_value.get(word, [])), (self.complement, by_value.get(MASK ^ word, []))):
            if not trusted(word) and len(candidates) > 1:
                support = pairing.support(changed, net)
                candidates = [other for other in candidates if pairing.support(frozen, other) == support]
            sign = 1 if table is self.equal else -1
            other = pairing.first_equal(literal, [(other, sign * pairing.literal(frozen, other)) for other in candidates])
            if other is not None:
                table[net] = other
                self.proved_frozen.add(pairing.literal(frozen, other))
                return

    # LOGIC DIFFERENCE
    # Gates of the changed netlist with no frozen net proved equal, and frozen gates with no net of
    # the changed netlist proved equal. The second count goes through the frozen gates that the sweep
    # did not pair.
    def difference(self):
        frozen, changed, pairing = self.frozen, self.changed, self.pairing
        by_value = defaultdict(list)
        for name in changed.order:
            for net in changed.cells[name].outputs.values():
                by_value[pairing.value(changed, net)].append(net)
        for net, (name, pin) in changed.driver.items():
            if not name or changed.cells[name].function is None:
                by_value[pairing.value(changed, net)].append(net)
        self.changed_only = [name for name in changed.order
                             if not changed.cells[name].master.startswith("TIE")
                             and any(net not in self.equal for net in changed.cells[name].outputs.values())]
        self.changed_only_complement = [name for name in self.changed_only
                                        if all(net in self.complement or net in self.equal
                                               for net in changed.cells[name].outputs.values())]
        self.frozen_only = []
        for name in frozen.order:
            cell = frozen.cells[name]
            if cell.master.startswith("TIE"):
                continue
            for net in cell.outputs.values():
                literal = pairing.literal(frozen, net)
                if literal in self.proved_frozen or -literal in self.proved_frozen:
                    continue
                if not frozen.loads.get(net):
                    continue
                word = pairing.value(frozen, net)
                candidates = by_value.get(word, [])
                if not trusted(word) and len(candidates) > 1:
                    support = pairing.support(frozen, net)
                    candidates = [other for other in candidates if pairing.support(changed, other) == support]
                if pairing.first_equal(literal, [(other, pairing.literal(changed, other)) for other in candidates]) is not None:
                    self.proved_frozen.add(literal)
                    continue
                self.frozen_only.append(name)
                break

    # SINKS
    # Pins of registers, clock gates and macros that both netlists hold, and the output ports. The
    # scan pins and outputs are left to the chains, and the clock pins to the tree.
    def sinks(self):
        frozen, changed = self.frozen, self.changed
        for name, cell in changed.cells.items():
            if cell.function is not None or name not in frozen.cells:
                continue
            old = frozen.cells[name]
            for pin, net in sorted(cell.inputs.items()):
                if pin in SCAN_PINS:
                    continue
                if net in self.changed_clocks:
                    if old.inputs.get(pin) not in self.frozen_clocks:
                        raise PatchError(f"the clock pin {name}.{pin} is not on the frozen clock tree")
                    continue
                if pin not in old.inputs:
                    raise PatchError(f"{name}.{pin} is new on a frozen cell")
                yield name, pin, net, old.inputs[pin]
        for port in changed.outputs:
            if port.split("[")[0] in SCAN_OUTPUTS:
                continue
            net = port
            name, pin = frozen.driver.get(port, ("", ""))
            if name and frozen.cells[name].master.startswith("BUF"):
                yield name, "A", net, frozen.cells[name].inputs["A"]
            else:
                raise PatchError(f"output {port} has no port buffer")

    def write(self):
        frozen, changed, pairing = self.frozen, self.changed, self.pairing
        self.lines.append("set block [ord::get_db_block]")
        self.all_sinks = list(self.sinks())
        self.port_sinks = {(name, pin) for name, pin, net, old in self.all_sinks
                           if frozen.cells[name].function is not None}
        changes = []
        for name, pin, net, old in self.all_sinks:
            verdict = pairing.equal(pairing.literal(changed, net), pairing.literal(frozen, old))
            if verdict is None:
                raise PatchError(f"no proof either way for {name}.{pin}")
            if not verdict:
                changes.append((name, pin, net, old))
        self.changes = changes
        self.rectify()
        if self.open:
            pins = sorted(f"{name}.{pin}" for name, pin in self.open)
            raise PatchError(f"{len(pins)} changed pins are not mended: " + ", ".join(pins[:8]))
        for name, cell in changed.cells.items():
            if cell.function is None and name not in frozen.cells:
                self.build(name)

        # Each accepted edit moves frozen pins onto a net of the changed netlist, or onto its
        # complement.
        self.rewires = []
        self.lines.append("")
        self.lines.append("# RECONNECTED PINS")
        self.costs = []
        for edit, mended in self.accepted:
            before = len(self.new)
            for name, pin, net, invert in edit:
                reference = self.inverted(net, name) if invert else self.reference(net, name)
                old = frozen.cells[name].inputs[pin]
                self.rewires.append((name, pin, (net, invert), old))
                self.lines.append(f"reconnect [sink_term {database_name(name)} {pin}] {reference}")
            self.costs.append(len(self.new) - before)
        self.reconnected = [(name, pin, old) for name, pin, net, old in self.rewires]
        self.removed = self.dead()
        return "\n".join(self.lines) + "\n"

    # RECTIFICATION
    # Where the change enters the logic, frozen gates can stay and only their inputs move to nets of
    # the changed netlist. Candidates come from walking back from each changed pin, past buffers and
    # inverters, through gates of one function in both netlists, to the first pair that parts. Each
    # candidate is tried first on every load of the frozen net, then on the pins that the walk came
    # through, and last one gate nearer the changed pins. The solver must prove that every pin
    # behind the edit then equals the changed netlist and that at least one changed pin is mended.
    def rectify(self):
        frozen, changed, pairing = self.frozen, self.changed, self.pairing
        self.current = {}
        self.reached = {}
        self.overrides = {}
        self.edits = []
        self.accepted = []
        self.refused = 0
        self.fixed = set()
        self.sinks_at = defaultdict(list)
        for sink in self.all_sinks:
            self.sinks_at[sink[3]].append(sink)
        self.open = {(name, pin) for name, pin, net, old in self.changes}
        self.walk(at_pins=False)
        self.similar()
        self.walk(at_pins=True)
        modified = set(self.current)
        for table in (self.equal, self.complement):
            for net in [net for net, other in table.items() if other in modified]:
                del table[net]

    # The walk's edits inside the logic come first. Edits on the changed pins themselves, which
    # copy the whole changed cone, wait until the nearest similar nets have been tried.
    def walk(self, at_pins):
        frozen, changed, pairing = self.frozen, self.changed, self.pairing
        children = defaultdict(list)
        parents = defaultdict(set)
        entries = defaultdict(set)
        walked = set()
        queue = []
        roots = []
        for name, pin, net, old in self.changes:
            if (name, pin) not in self.open:
                continue
            key = self.step(old, net)
            entries[key].add((name, pin, net))
            roots.append((key, (name, pin)))
            queue.append(key)
        while queue:
            key = queue.pop()
            if key in walked:
                continue
            walked.add(key)
            old, net, invert = key
            frozen_name = frozen.driver[old][0]
            changed_name = changed.driver[net][0]
            if not frozen_name or not changed_name:
                continue
            frozen_cell = frozen.cells[frozen_name]
            changed_cell = changed.cells[changed_name]
            if frozen_cell.function is None or changed_cell.function is None or len(changed_cell.outputs) != 1 \
                    or len(frozen_cell.outputs) != 1 or old not in frozen_cell.outputs.values():
                continue
            pins = self.match_pins(frozen_cell, changed_cell, invert)
            if pins is None:
                continue
            for frozen_pin, changed_pin in pins:
                if (frozen_name, frozen_pin) in self.overrides:
                    continue
                input_net = changed_cell.inputs[changed_pin]
                child = self.step(frozen_cell.inputs[frozen_pin], input_net)
                children[key].append(child)
                parents[child].add(key)
                entries[child].add((frozen_name, frozen_pin, input_net))
                queue.append(child)

        behind = defaultdict(set)
        for root, sink in roots:
            stack = [root]
            seen = set()
            while stack:
                key = stack.pop()
                if key in seen:
                    continue
                seen.add(key)
                behind[key].add(sink)
                stack.extend(children.get(key, []))
        leaves = [key for key in sorted(walked) if not children.get(key)]
        tried = set()
        while leaves:
            leaves.sort(key=lambda key: (len(behind[key] & self.open), key), reverse=True)
            key = leaves.pop(0)
            if key in tried or not behind[key] & self.open:
                continue
            tried.add(key)
            old, net, invert = key
            attempts = []
            loads = self.live_loads(old)
            if loads and all(name for name, pin in loads) and frozen.driver[old][0] \
                    and frozen.cells[frozen.driver[old][0]].function is not None:
                attempts.append([(name, pin, net, invert) for name, pin in loads])
            attempts.append([(name, pin, input_net, False) for name, pin, input_net in sorted(entries[key])])
            for edit in attempts:
                edit = [item for item in edit if (item[0], item[1]) not in self.overrides
                        and self.reach(item[0], item[1]) & self.open]
                if edit and (at_pins or not self.at_sinks(edit)):
                    self.try_split(edit)
            if behind[key] & self.open:
                leaves.extend(parent for parent in sorted(parents[key]) if parent not in tried)

    # A pair of nets past buffers and inverters on both sides: the frozen net must carry the
    # changed net, or its complement where invert is set.
    def step(self, old, net, invert=False):
        for netlist in (self.frozen, self.changed):
            while True:
                current = old if netlist is self.frozen else net
                name, pin = netlist.driver[current]
                cell = netlist.cells[name] if name else None
                if not cell or cell.function is None or len(cell.inputs) != 1 or len(cell.outputs) != 1:
                    break
                if netlist is self.frozen and current in self.frozen_clocks:
                    break
                tree = cell.function[pin]
                before = next(iter(cell.inputs.values()))
                if before in netlist.inputs or tree[0] not in ("var", "not"):
                    break
                if tree[0] == "not":
                    invert = not invert
                if netlist is self.frozen:
                    old = before
                else:
                    net = before
        return (old, net, invert)

    def live_loads(self, net):
        return [(name, pin) for name, pin in self.frozen.loads.get(net, []) if (name, pin) not in self.overrides]

    # Pins of two gates of one function, frozen to changed, whose inputs differ. Inputs proved
    # equal are paired first, so that pins that layout repair swapped still pair.
    def match_pins(self, frozen_cell, changed_cell, invert):
        if len(frozen_cell.inputs) != len(changed_cell.inputs):
            return None
        frozen_pins = sorted(frozen_cell.inputs)
        changed_pins = sorted(changed_cell.inputs)
        mapping = {}
        for changed_pin in changed_pins:
            for frozen_pin in [changed_pin] + frozen_pins:
                if frozen_pin in frozen_cell.inputs and frozen_pin not in mapping.values() and self.pairing.equal(
                        self.pairing.literal(self.changed, changed_cell.inputs[changed_pin]),
                        self.pin_literal(frozen_cell.name, frozen_pin)):
                    mapping[changed_pin] = frozen_pin
                    break
        rest_changed = [pin for pin in changed_pins if pin not in mapping]
        rest_frozen = [pin for pin in frozen_pins if pin not in mapping.values()]
        if len(rest_changed) > 4:
            return None
        frozen_tree = next(iter(frozen_cell.function.values()))
        changed_tree = next(iter(changed_cell.function.values()))
        target = truth_table(changed_tree, changed_pins)
        if invert:
            target ^= (1 << (1 << len(changed_pins))) - 1
        for order in itertools.permutations(rest_frozen):
            trial = dict(mapping)
            trial.update(zip(rest_changed, order))
            if truth_table(frozen_tree, [trial[pin] for pin in changed_pins]) == target:
                return [(trial[pin], pin) for pin in rest_changed]
        return None

    def literal(self, net):
        return self.current.get(net, self.pairing.literal(self.frozen, net))

    def pin_literal(self, name, pin):
        if (name, pin) in self.overrides:
            return self.overrides[(name, pin)]
        return self.literal(self.frozen.cells[name].inputs[pin])

    # Nets of the logic in front of a set of nets, back to registers, macros and ports.
    @staticmethod
    def fan_in(netlist, nets):
        found = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in found:
                continue
            found.add(net)
            name, pin = netlist.driver[net]
            if name and netlist.cells[name].function is not None:
                stack.extend(netlist.cells[name].inputs.values())
        return found

    # SIMILAR NETS
    # A net of the changed netlist whose word differs from a frozen net's in fewer patterns than half
    # of those in which either takes its rarer value is often the same signal with a new condition, such as a pop
    # strobe that a refusal now blocks. Each such pair is tried on the loads of the frozen net that
    # reach open pins, nearest pairs first.
    def similar(self):
        frozen, changed, pairing = self.frozen, self.changed, self.pairing
        open_changes = [change for change in self.changes if (change[0], change[1]) in self.open]
        frozen_cone = self.fan_in(frozen, [old for name, pin, net, old in open_changes])
        changed_cone = self.fan_in(changed, [net for name, pin, net, old in open_changes])
        roots = {}
        for net in sorted(frozen_cone):
            name, pin = frozen.driver[net]
            if not name or frozen.cells[name].function is None or net in self.frozen_clocks:
                continue
            root = self.root(net)
            roots[pairing.literal(frozen, root)] = root
        frozen_nets = []
        for net in roots.values():
            value = pairing.value(frozen, net)
            ones = value.bit_count()
            frozen_nets.append((value, net, min(ones, WIDTH - ones)))
        pairs = []
        for net in sorted(changed_cone):
            name, pin = changed.driver[net]
            if not name or changed.cells[name].function is None or net in self.equal or net in self.complement:
                continue
            word = pairing.value(changed, net)
            ones = word.bit_count()
            for value, old, least in frozen_nets:
                most = max(min(ones, WIDTH - ones), least) // 2
                distance = (value ^ word).bit_count()
                if 0 < distance <= most:
                    pairs.append((distance / most, old, net, False))
                elif 0 < WIDTH - distance <= most:
                    pairs.append(((WIDTH - distance) / most, old, net, True))
        pairs.sort()
        self.similar_tried = 0
        for distance, old, net, invert in pairs:
            if not self.open or self.similar_tried >= SIMILAR_TRIES:
                break
            edit = [(name, pin, net, invert) for name, pin in self.live_loads(old)
                    if name and self.reach(name, pin) & self.open]
            if edit:
                self.similar_tried += 1
                self.try_split(edit)

    # A frozen net before its buffers.
    def root(self, net):
        while True:
            name, pin = self.frozen.driver[net]
            cell = self.frozen.cells[name] if name else None
            if not cell or cell.function is None or cell.function[pin][0] != "var" or net in self.frozen_clocks:
                return net
            before = cell.inputs[cell.function[pin][1]]
            if before in self.frozen.inputs:
                return net
            net = before

    # A refused edit is tried again without the pins that reach the pin that it broke.
    def try_split(self, edit):
        for round in range(16):
            self.why = None
            if self.try_edit(edit):
                return True
            self.refused += 1
            if self.why is None:
                return False
            rest = [item for item in edit if self.why not in self.reach(item[0], item[1])]
            if not rest or len(rest) == len(edit):
                return False
            edit = rest
        return False

    # Changed-netlist sinks that a frozen pin reaches. The input of an output port's buffer is a sink
    # of its own, since the port behind it has no cell.
    def reach(self, name, pin):
        cell = self.frozen.cells[name]
        if cell.function is None or (name, pin) in self.port_sinks:
            return {(name, pin)}
        if name not in self.reached:
            found = set()
            seen = set()
            stack = list(cell.outputs.values())
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                for load, load_pin in self.frozen.loads.get(net, []):
                    if not load:
                        continue
                    load_cell = self.frozen.cells[load]
                    if load_cell.function is None or (load, load_pin) in self.port_sinks:
                        found.add((load, load_pin))
                    else:
                        stack.extend(load_cell.outputs.values())
            self.reached[name] = found
        return self.reached[name]

    # An edit is a list of frozen pins, each with the net of the changed netlist that it is to read.
    def try_edit(self, edit):
        frozen, changed, pairing = self.frozen, self.changed, self.pairing
        overrides = dict(self.overrides)
        for name, pin, net, invert in edit:
            literal = pairing.literal(changed, net)
            overrides[(name, pin)] = -literal if invert else literal
        local = {}
        gates = set()
        stack = []
        for name, pin, net, invert in edit:
            cell = frozen.cells[name]
            if cell.function is not None:
                gates.add(name)
                stack.extend(cell.outputs.values())
        while stack:
            current = stack.pop()
            for name, pin in frozen.loads.get(current, []):
                cell = frozen.cells[name] if name else None
                if cell is None or cell.function is None or name in gates or (name, pin) in overrides:
                    continue
                gates.add(name)
                stack.extend(cell.outputs.values())
        for name in sorted(gates, key=frozen.position.get):
            cell = frozen.cells[name]
            pins = {pin: overrides.get((name, pin), local.get(input_net, self.literal(input_net)))
                    for pin, input_net in cell.inputs.items()}
            for pin, output_net in cell.outputs.items():
                local[output_net] = pairing.tseitin(cell.function[pin], pins)
        checks = [(sink, literal) for frozen_net, literal in local.items() for sink in self.sinks_at.get(frozen_net, [])
                  if (sink[0], sink[1]) not in overrides]
        checks += [(sink, overrides[(sink[0], sink[1])]) for name, pin, net, invert in edit
                   for sink in self.sinks_at.get(frozen.cells[name].inputs[pin], []) if sink[:2] == (name, pin)]
        mended = set()
        # A pin that is still open may stay wrong, since a later edit mends it.
        for (name, pin, changed_net, _), literal in checks:
            if pairing.equal(pairing.literal(changed, changed_net), literal):
                if (name, pin) in self.open:
                    mended.add((name, pin))
            elif (name, pin) not in self.open:
                self.why = (name, pin)
                return False
        if not mended:
            return False
        self.current.update(local)
        self.overrides = overrides
        self.open -= mended
        self.fixed |= mended
        self.edits.extend(edit)
        self.accepted.append((edit, len(mended)))
        return True

    def inverted(self, net, reader):
        if ("not", net) in self.created:
            return self.created[("not", net)]
        reference = self.reference(net, f"late inverter of {net}")
        instance = new_name(f"not_{net}")
        self.new.append((instance, "INVx1_ASAP7_75t_R", ("not", net)))
        self.lines.append("")
        self.lines.append(f"set cell [new_cell INVx1_ASAP7_75t_R {database_name(instance, escaped=False)}]")
        self.lines.append(f"[$cell findITerm Y] connect [new_net {instance}_net]")
        self.lines.append(f"[$cell findITerm A] connect {reference}")
        self.created[("not", net)] = f"[$block findNet {instance}_net]"
        return self.created[("not", net)]

    def frozen_reference(self, net):
        name, pin = self.frozen.driver[net]
        if name not in self.layout_cells:
            raise PatchError(f"the driver of frozen net {net} is not in the layout")
        return f"[frozen_net {database_name(name)} {pin}]"

    # A reference to the net in the database: a frozen net proved equal, an inverter on one proved to
    # be its complement, or else a copy of the gate that drives it.
    def reference(self, net, reader=None):
        if net in self.created:
            return self.created[net]
        if net in self.equal:
            other = self.equal[net]
            if reader:
                self.added_loads[other].append(reader)
            return self.frozen_reference(other)
        name, pin = self.changed.driver[net]
        cell = self.changed.cells[name] if name else None
        if cell is None:
            raise PatchError(f"input port {net} has no buffered frozen net")
        if cell.master.startswith("TIE"):
            return self.tie(cell.master, pin)
        if net in self.complement:
            other = self.complement[net]
            if reader:
                self.added_loads[other].append(reader)
            instance = new_name(f"inv_{net}")
            self.new.append((instance, "INVx1_ASAP7_75t_R", net))
            self.lines.append("")
            self.lines.append(f"set cell [new_cell INVx1_ASAP7_75t_R {database_name(instance, escaped=False)}]")
            self.lines.append(f"[$cell findITerm Y] connect [new_net {new_name(net)}]")
            self.lines.append(f"[$cell findITerm A] connect {self.frozen_reference(other)}")
            self.created[net] = f"[$block findNet {new_name(net)}]"
            self.inverters[net] = (instance, other)
            return self.created[net]
        if cell.function is None and name in self.frozen.cells:
            raise PatchError(f"{name} drives {net} in both netlists, but no frozen net carries it")
        self.build(name)
        return self.created[net]

    def sibling(self, net):
        for name, pin in self.changed.loads.get(net, []):
            if name and pin == "CLK" and name in self.frozen.cells and self.frozen.cells[name].master.startswith("SDFH"):
                return name
        return None

    # A frozen clock gate on the same clock as a new one, the one whose name in the changed netlist
    # shares the longest start with it, so that the new gate joins the clock tree's leaf net beside
    # its peers: the third record's gate beside those that the first two records took over.
    def gate_sibling(self, name, net):
        gates = [other for other, pin in self.changed.loads.get(net, [])
                 if other and pin == "CLK" and other in self.frozen.cells and self.frozen.cells[other].master.startswith("ICG")]
        if not gates:
            return None
        return max(sorted(gates), key=lambda other: len(os.path.commonprefix([name, self.changed_name.get(other, other)])))

    # Any frozen scan flop, whose scan input and enable stand in the patched netlist for those of a flop
    # that the layout splices by place.
    def any_scan_flop(self):
        return min(name for name, cell in self.frozen.cells.items() if cell.master.startswith("SDFH"))

    def tie(self, master, pin):
        if master not in self.ties:
            name = new_name(master.split("x")[0].lower())
            self.ties[master] = f"{name}_net"
            self.new.append((name, master, None))
            # The net takes a name of its own, since a netlist reader refuses a cell and a wire of one name.
            self.lines.append(f"[[new_cell {master} {name}] findITerm {pin}] connect [new_net {name}_net]")
        return f"[$block findNet {self.ties[master]}]"

    def build(self, name):
        cell = self.changed.cells[name]
        if any(net in self.created for net in cell.outputs.values()):
            return
        flop = PLAIN_FLOP.match(cell.master)
        gate = self.scan_by_place and cell.master.startswith("ICG")
        if flop:
            master = f"SDFHx{flop.group(1)}_{flop.group(2)}"
            instance = database_name(name)
        elif gate:
            sibling = self.gate_sibling(name, cell.inputs["CLK"])
            if not sibling:
                raise PatchError(f"new clock gate {name} has no frozen clock gate on its clock")
            self.sibling_of[name] = sibling
            master = self.frozen.cells[sibling].master
            instance = database_name(name)
        elif cell.function is None:
            raise PatchError(f"new cell {name} ({cell.master}) is neither a register nor a gate")
        else:
            master = cell.master
            instance = database_name(new_name(name) if not anchored(name) else name, escaped=anchored(name))
        self.new.append((name, master, None))
        for pin, net in cell.outputs.items():
            self.created[net] = f"[$block findNet {new_name(net)}]"
        self.lines.append("")
        self.lines.append(f"set cell [new_cell {master} {instance}]")
        for pin, net in sorted(cell.outputs.items()):
            self.lines.append(f"[$cell findITerm {pin}] connect [new_net {new_name(net)}]")
        if flop:
            sibling = self.sibling(cell.inputs["CLK"])
            if sibling:
                connections = [("CLK", f"[sink_net {database_name(sibling)} CLK]")]
            elif self.scan_by_place:
                connections = [("CLK", self.reference(cell.inputs["CLK"]))]
            else:
                raise PatchError(f"new register {name} has no frozen register on its clock")
            connections += [(pin, self.reference(net, name)) for pin, net in sorted(cell.inputs.items()) if pin != "CLK"]
        elif gate:
            connections = [("CLK", f"[sink_net {database_name(sibling)} CLK]")]
            connections += [(pin, self.reference(net, name)) for pin, net in sorted(cell.inputs.items()) if pin != "CLK"]
        else:
            connections = [(pin, self.reference(net, name)) for pin, net in sorted(cell.inputs.items())]
        self.lines.append(f"set cell [$block findInst {instance}]")
        for pin, reference in connections:
            self.lines.append(f"[$cell findITerm {pin}] connect {reference}")
        if flop and self.scan_by_place:
            self.lines.append("lappend ::unstitched $cell")
            self.sibling_of[name] = sibling
        elif flop:
            self.lines.append(f"splice_scan $cell {database_name(sibling)}")
            self.sibling_of[name] = sibling

    # Frozen gates that lose every load, swept back to registers, ports and cells that had no load
    # before the change.
    def dead(self):
        frozen = self.frozen
        loads = {net: len(readers) for net, readers in frozen.loads.items()}
        for name, pin, old in self.reconnected:
            loads[old] -= 1
        for net, readers in self.added_loads.items():
            loads[net] = loads.get(net, 0) + len(readers)
        rewired = {(name, pin) for name, pin, _ in self.reconnected}
        removed = []
        queue = [old for _, _, old in self.reconnected]
        gone = set()
        while queue:
            net = queue.pop()
            if loads.get(net, 0) > 0:
                continue
            name, pin = frozen.driver.get(net, ("", ""))
            if not name or name in gone:
                continue
            cell = frozen.cells[name]
            if cell.function is None or cell.master.startswith(("ICG", "TIE")):
                continue
            if any(loads.get(output, 0) > 0 for output in cell.outputs.values()):
                continue
            gone.add(name)
            removed.append(name)
            # A pin that an edit moved has left its frozen net already.
            for pin, input_net in cell.inputs.items():
                if (name, pin) in rewired:
                    continue
                loads[input_net] -= 1
                queue.append(input_net)
        return removed

    # PATCHED NETLIST
    # The frozen netlist with the edits, written for the equivalence check before layout. The new
    # register reads its neighbour's scan input and enable, as in the layout.
    def patched_netlist(self):
        frozen, changed = self.frozen, self.changed
        text = frozen.text
        header = text[:text.index(";") + 1]
        declarations = re.findall(r"^\s*(?:input|output|inout)\s[^;]*;", text, re.M)
        removed = set(self.removed)
        sink_changes = defaultdict(dict)
        for name, pin, net, old in self.rewires:
            sink_changes[name][pin] = self.netlist_net(net)
        instances = []
        wires = set()
        for name, cell in frozen.cells.items():
            if name in removed:
                continue
            pins = {}
            for pin, net in list(cell.inputs.items()) + list(cell.outputs.items()):
                pins[pin] = sink_changes.get(name, {}).get(pin, net)
            # A register taken over by rule keeps its frozen name in the layout, but the patched
            # netlist gives it the changed netlist's, which the equivalence check pairs with the RTL.
            instances.append((cell.master, self.changed_name.get(name, name), pins))
        for name, master, net in self.new:
            instances.append(self.new_instance(name, master, net))
        for _, _, pins in instances:
            wires.update(pins.values())
        ports = set(frozen.inputs) | set(frozen.outputs)
        lines = [header] + [f" {line.strip()}" for line in declarations]
        for wire in sorted(wires - ports):
            lines.append(f" wire {escape(wire)};")
        for master, name, pins in instances:
            lines.append(f" {master} {escape(name)} ({write_pins(pins, ports)});")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def at_sinks(self, edit):
        return all(self.frozen.cells[name].function is None for name, pin, net, invert in edit)

    def netlist_net(self, net):
        if isinstance(net, tuple):
            net, invert = net
            if invert:
                return f"{new_name('not_' + net)}_net"
        if net in self.created:
            return new_name(net)
        if net in self.equal:
            return self.equal[net]
        name, pin = self.changed.driver[net]
        if name and self.changed.cells[name].master.startswith("TIE"):
            return self.ties[self.changed.cells[name].master]
        raise PatchError(f"net {net} was not built")

    def new_instance(self, name, master, net):
        if isinstance(net, tuple):
            return (master, name, {"A": self.netlist_net(net[1]), "Y": f"{name}_net"})
        if net is not None:
            instance, other = self.inverters[net]
            return (master, instance, {"A": other, "Y": new_name(net)})
        if master.startswith("TIE"):
            base = new_name(master.split("x")[0].lower())
            pin = "H" if master.startswith("TIEHI") else "L"
            return (master, base, {pin: f"{base}_net"})
        cell = self.changed.cells[name]
        instance = name if anchored(name) else new_name(name)
        pins = {pin: new_name(net) for pin, net in cell.outputs.items()}
        for pin, net in cell.inputs.items():
            if pin == "CLK" and (PLAIN_FLOP.match(cell.master) or cell.master.startswith("ICG")) and self.sibling_of.get(name):
                pins[pin] = self.frozen.cells[self.sibling_of[name]].inputs["CLK"]
            else:
                pins[pin] = self.netlist_net(net)
        if PLAIN_FLOP.match(cell.master):
            sibling = self.frozen.cells[self.sibling_of[name] or self.any_scan_flop()]
            pins["SI"] = sibling.outputs["QN"]
            pins["SE"] = sibling.inputs["SE"]
            master = f"SDFHx{PLAIN_FLOP.match(cell.master).group(1)}_{PLAIN_FLOP.match(cell.master).group(2)}"
        return (master, instance, pins)

    def report(self):
        masters = defaultdict(int)
        for name, master, net in self.new:
            masters[master] += 1
        removed = defaultdict(int)
        for name in self.removed:
            removed[self.frozen.cells[name].master] += 1
        flops = [name for name, master, net in self.new if master.startswith("SDFH")]
        text = [
            f"frozen netlist     {self.frozen.path}: {len(self.frozen.cells)} cells",
            f"changed netlist    {self.changed.path}: {len(self.changed.cells)} cells",
            "",
            "logic difference",
            f"  gates of the changed netlist with no frozen net proved equal   {len(self.changed_only)}",
            f"    of which every output has a frozen complement or equal      {len(self.changed_only_complement)}",
            f"  frozen gates with no net of the changed netlist proved equal   {len(self.frozen_only)}",
            "",
            "patch",
            f"  new cells          {len(self.new)}",
            f"  new registers      {len(flops)}",
            f"  inverters          {len(self.inverters)}",
            f"  changed pins       {len(self.changes)}",
            f"  accepted edits     {len(self.accepted)} ({self.refused} refused)",
            f"    changed pins mended inside the logic {sum(mended for edit, mended in self.accepted if not self.at_sinks(edit))}",
            f"  reconnected pins   {len(self.reconnected)}",
            f"  removed cells      {len(self.removed)}",
            "",
            "proofs",
            f"  solver calls       {self.pairing.calls}",
            f"  undecided          {self.pairing.undecided}",
            f"  encoding           {self.encode_time:.0f} s",
            f"  sweep              {self.sweep_time:.0f} s",
            "",
            "new cells by type",
        ]
        text += [f"  {count:4d}  {master}" for master, count in sorted(masters.items())]
        text += ["", "removed cells by type"] + [f"  {count:4d}  {master}" for master, count in sorted(removed.items())]
        text += ["", "new registers"] + [f"  {name}" for name in flops]
        text += ["", "accepted edits (frozen pins, the changed net, changed pins mended)"]
        text[-1] = "accepted edits (frozen pins, the changed net, changed pins mended, new cells)"
        for (edit, mended), cost in zip(self.accepted, self.costs):
            name, pin, net, invert = edit[0]
            more = f" and {len(edit) - 1} more" if len(edit) > 1 else ""
            text.append(f"  {name} {pin}{more} <- {'~' if invert else ''}{net}, {mended}, {cost}")
        text += ["", "reconnected pins"] + [f"  {name} {pin}" for name, pin, _ in self.reconnected]
        text += ["", "removed cells"] + [f"  {name} ({self.frozen.cells[name].master})" for name in self.removed]
        text += ["", "gates of the changed netlist with no frozen net proved equal"]
        text += [f"  {name} ({self.changed.cells[name].master})" for name in self.changed_only]
        text += ["", "frozen gates with no net of the changed netlist proved equal"]
        text += [f"  {name} ({self.frozen.cells[name].master})" for name in self.frozen_only]
        return "\n".join(text) + "\n"


# NAMES
# A frozen name in the database: brackets of escaped names carry a backslash there.
def database_name(name, escaped=True):
    if "{" in name or "}" in name:
        raise PatchError(f"name {name} cannot be quoted")
    if escaped:
        name = name.replace("[", "\\[").replace("]", "\\]")
    return "{" + name + "}"


def new_name(name):
    return PREFIX + re.sub(r"\W", "_", name).strip("_")


def escape(name, ports=()):
    if name in ports:
        return name
    return name if re.match(r"^[A-Za-z_][A-Za-z0-9_]*$", name) else f"\\{name} "


def write_pins(pins, ports):
    buses = defaultdict(dict)
    scalars = []
    for pin, net in pins.items():
        found = re.match(r"^(\w+)\[(\d+)\]$", pin)
        if found:
            buses[found.group(1)][int(found.group(2))] = net
        else:
            scalars.append(f".{pin}({escape(net, ports)})")
    for bus, bits in buses.items():
        if sorted(bits) != list(range(len(bits))):
            raise PatchError(f"bus pin {bus} has gaps")
        scalars.append(f".{bus}({{{', '.join(escape(bits[index], ports) for index in reversed(range(len(bits))))}}})")
    return ",\n    ".join(scalars)


# REGISTER CORRESPONDENCE
# A change that renames a register of the frozen layout, or moves it into a generate block, would
# otherwise add a new register beside the old one. Each rule of the file maps a changed register's name,
# without the cell suffix after '$', to a frozen register's: a regular expression, then its replacement.
# A changed register that a rule matches takes the frozen register's name and so its variable, and the
# patch mends its inputs like those of any other changed sink. A rule must match, and every target must
# exist and be taken once.
def register_names(path, frozen, changed_path):
    rules = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        parts = line.split()
        if len(parts) != 2:
            raise PatchError(f"{path}:{number}: a rule is a pattern and a replacement")
        rules.append([re.compile(parts[0]), parts[1], 0])
    frozen_by_base = {}
    for name, cell in frozen.cells.items():
        if cell.function is None:
            frozen_by_base[name.split("$")[0]] = name
    text = Path(changed_path).read_text()
    names = {unescape(name) for name in re.findall(r"^\s*\S+\s+(\\\S+\s|[A-Za-z_]\S*)\s*\(", text, re.M)}
    rename = {}
    for name in sorted(names):
        base = name.split("$")[0]
        for rule in rules:
            if rule[0].fullmatch(base):
                target = rule[0].sub(rule[1], base)
                if target not in frozen_by_base:
                    raise PatchError(f"{name}: no frozen register {target}")
                rename[name] = frozen_by_base[target]
                rule[2] += 1
                break
    unused = [rule[0].pattern for rule in rules if not rule[2]]
    if unused:
        raise PatchError("register rules that match nothing: " + ", ".join(unused))
    taken = defaultdict(list)
    for name, target in rename.items():
        taken[target].append(name)
    twice = [target for target, names in taken.items() if len(names) > 1]
    if twice:
        raise PatchError("frozen registers taken twice: " + ", ".join(sorted(twice)[:5]))
    clashes = sorted(set(rename.values()) & (names - set(rename)))
    if clashes:
        raise PatchError("frozen names that the changed netlist also holds: " + ", ".join(clashes[:5]))
    return rename


def layout_names(path):
    cells = set()
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*- (\S+)", line)
                if found:
                    cells.add(found.group(1).replace("\\", ""))
    if not cells:
        raise PatchError(f"{path}: no components")
    return cells


def main():
    sys.setrecursionlimit(20000)
    parser = argparse.ArgumentParser(description="Database edits that turn the frozen layout's netlist into the changed one.")
    parser.add_argument("--frozen", required=True, help="netlist of the frozen final layout")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the patched sources")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF views, for pin directions")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell Liberty files, for the cell functions")
    parser.add_argument("--layout", required=True, help="frozen final DEF, for the cells that it holds")
    parser.add_argument("--tcl", required=True, help="edits for the layout tool")
    parser.add_argument("--netlist", required=True, help="patched netlist, for the equivalence check")
    parser.add_argument("--report", required=True)
    parser.add_argument("--most", type=int, default=2500, help="most new cells accepted")
    parser.add_argument("--prefix", default=PREFIX, help="start of the names of new cells and nets")
    parser.add_argument("--registers", help="rules that map changed registers onto frozen ones")
    parser.add_argument("--scan-by-place", action="store_true",
                        help="leave new flops to the layout, which splices each beside its nearest frozen scan flop, and allow new clock gates")
    args = parser.parse_args()
    globals()["PREFIX"] = args.prefix

    try:
        directions = lef_directions(args.lef)
        functions = liberty_functions(args.liberty)
        frozen = Netlist(args.frozen, directions, functions)
        rename = register_names(args.registers, frozen, args.changed) if args.registers else {}
        changed = Netlist(args.changed, directions, functions, rename)
        if sorted(frozen.inputs) != sorted(changed.inputs) or sorted(frozen.outputs) != sorted(changed.outputs):
            raise PatchError("the ports differ")
        patch = Patch(frozen, changed, layout_names(args.layout), args.scan_by_place, rename)
        patch.sweep()
        edits = patch.write()
        patch.difference()
        report = patch.report()
        if args.registers:
            report += f"\nregisters taken over by rule ({args.registers}): {len(rename)}\n"
            report += "".join(f"  {name} -> {target}\n" for name, target in sorted(rename.items()))
        netlist = patch.patched_netlist()
    except PatchError as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        return 1

    Path(args.report).write_text(report)
    print("\n".join(report.splitlines()[:22]))
    if not patch.new and not patch.reconnected:
        print("eco_patch: the netlists do not differ", file=sys.stderr)
        return 1
    if len(patch.new) > args.most:
        print(f"eco_patch: {len(patch.new)} new cells exceed {args.most}", file=sys.stderr)
        return 1
    header = f"# Generated by scripts/eco_patch.py from {args.changed} against {args.frozen}.\n"
    Path(args.tcl).write_text(header + edits)
    Path(args.netlist).write_text(f"// Generated by scripts/eco_patch.py from {args.changed} against {args.frozen}.\n" + netlist)
    return 0


if __name__ == "__main__":
    sys.exit(main())
