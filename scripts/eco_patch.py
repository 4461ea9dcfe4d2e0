#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

GENERATED = re.compile(r"^_\d+_$")
PLAIN_FLOP = re.compile(r"^DFFHQNx(\d)_(ASAP7_75t_\w+)$")
PREFIX = "late_"

# Random words for the signatures. In the first round every input is set in half of the patterns,
# and in each later round every input draws its own share of ones, so that wide terms and priority
# chains are seen in both states.
SHARES = (1, 2, -2, 4, -4)      # ones in 1/2, 1/4, 3/4, 1/16 and 15/16 of the patterns
ROUNDS = 12
WORD = 512
WIDTH = WORD * ROUNDS
MASK = (1 << WIDTH) - 1
RARE = 16                       # fewest ones or zeros of a signature that is trusted


class PatchError(Exception):
    pass


class Cell:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.inputs = {}
        self.outputs = {}


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.read(Path(path).read_text(), directions)

    def read(self, text, directions):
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
            self.cells[name] = cell
        for port in self.inputs:
            self.driver[port] = ("", port)

    def connect(self, cell, directions, pin, net):
        if re.search(r"[{}']", net) or not net:
            raise PatchError(f"{self.path}: {cell.name}.{pin} connects to '{net}', which is not a plain net")
        net = unescape(net)
        direction = directions[cell.master].get(pin)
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


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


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


# Output functions of the combinational cells, as Python expressions over the pin names.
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
                    text = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    if re.search(r"[A-Za-z_]\w*\s+[A-Za-z_(~]", text):
                        raise PatchError(f"{path}: function of {cell}.{pin} has an implicit AND: {text}")
                    text = text.replace("1", "MASK") if text.strip() == "1" else text
                    functions.setdefault(cell, {})[pin] = compile(f"({text}) & MASK", f"{cell}.{pin}", "eval")
    return functions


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


# Signatures of every net: ports and the outputs of registers, clock gates and macros are sources,
# named so that both netlists draw the same words for the same names.
def signatures(netlist, functions):
    values = {}
    for port in netlist.inputs:
        values[port] = source_word("port " + port)
    pending = {}
    for name, cell in netlist.cells.items():
        table = functions.get(cell.master, {})
        pins = set(cell.inputs) | {"MASK"}
        if cell.outputs and all(pin in table and set(table[pin].co_names) <= pins for pin in cell.outputs):
            pending[name] = len(set(cell.inputs.values()))
        else:
            for pin, net in cell.outputs.items():
                values[net] = source_word(f"cell {name} {pin}")
    ready = [name for name, count in pending.items() if count == 0]
    waiting = defaultdict(list)
    for name in pending:
        for net in set(netlist.cells[name].inputs.values()):
            waiting[net].append(name)
    order = []
    queue = list(values)
    while queue or ready:
        while ready:
            name = ready.pop()
            order.append(name)
            cell = netlist.cells[name]
            scope = {pin: values[net] for pin, net in cell.inputs.items()}
            scope["MASK"] = MASK
            for pin, net in cell.outputs.items():
                values[net] = eval(functions[cell.master][pin], {}, scope)
                queue.append(net)
        if queue:
            net = queue.pop()
            for name in waiting.get(net, []):
                pending[name] -= 1
                if pending[name] == 0:
                    ready.append(name)
    stuck = [name for name, count in pending.items() if count > 0]
    if stuck:
        raise PatchError(f"{netlist.path}: {len(stuck)} cells sit on a loop or an undriven net, such as {stuck[0]}")
    netlist.order = {name: index for index, name in enumerate(order)}
    return values


# Registers, macros and ports that a net's logic reads. A rare word is only taken as unchanged
# where both nets read the same ones.
def support(netlist, net):
    cache = netlist.__dict__.setdefault("supports", {})
    if net in cache:
        return cache[net]
    start = net
    found = set()
    seen = set()
    queue = [net]
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        name, pin = netlist.driver.get(net, ("", net))
        if name == "":
            found.add(("port", pin))
        elif name not in netlist.order:
            found.add((name, pin))
        else:
            queue.extend(netlist.cells[name].inputs.values())
    cache[start] = found
    return found


def trusted(word):
    ones = bin(word).count("1")
    return RARE <= ones <= WIDTH - RARE


# Structural pairs: cells that keep their names, then forward through cells of the same type whose
# inputs sit on paired nets at the same pins.
def match(frozen, changed):
    mapping = {}
    for port in changed.inputs:
        if port in frozen.inputs:
            mapping[port] = port
    for name, cell in changed.cells.items():
        if anchored(name) and name in frozen.cells:
            old = frozen.cells[name]
            for pin, net in cell.outputs.items():
                if pin in old.outputs:
                    mapping[net] = old.outputs[pin]
    index = defaultdict(list)
    for name, cell in frozen.cells.items():
        if not anchored(name) and cell.inputs:
            index[cell.master, tuple(sorted(cell.inputs.items()))].append(name)
    ties = {}
    for name, cell in frozen.cells.items():
        if cell.master.startswith("TIE") and not cell.inputs:
            ties.setdefault(cell.master, cell)
    for name, cell in changed.cells.items():
        if cell.master.startswith("TIE") and not cell.inputs and cell.master in ties:
            for pin, net in cell.outputs.items():
                mapping[net] = ties[cell.master].outputs[pin]
    used = set()
    waiting = {name: len(cell.inputs) for name, cell in changed.cells.items() if not anchored(name) and cell.inputs}
    queue = list(mapping)
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in changed.loads.get(net, []):
            if name not in waiting:
                continue
            waiting[name] -= 1
            if waiting[name]:
                continue
            cell = changed.cells[name]
            key = (cell.master, tuple(sorted((pin, mapping[net]) for pin, net in cell.inputs.items())))
            candidates = [old for old in index.get(key, []) if old not in used]
            if candidates:
                old = frozen.cells[candidates[0]]
                used.add(old.name)
                for pin, net in cell.outputs.items():
                    if net not in mapping:
                        mapping[net] = old.outputs[pin]
                        queue.append(net)
    return mapping


# A frozen name in the database: brackets of escaped names carry a backslash there.
def database_name(name, escaped=True):
    if "{" in name or "}" in name:
        raise PatchError(f"name {name} cannot be quoted")
    if escaped:
        name = name.replace("[", "\\[").replace("]", "\\]")
    return "{" + name + "}"


def new_name(name):
    return PREFIX + re.sub(r"\W", "_", name).strip("_")


class Patch:
    def __init__(self, frozen, changed, functions, layout, exact=()):
        self.exact = set(exact)
        self.layout_cells = layout
        self.frozen = frozen
        self.changed = changed
        self.mapping = match(frozen, changed)
        self.frozen_values = signatures(frozen, functions)
        self.changed_values = signatures(changed, functions)
        self.by_value = {}
        for net, word in self.frozen_values.items():
            if trusted(word) and net in frozen.driver:
                self.by_value.setdefault(word, net)
        self.tainted = self.taint()
        self.lines = []
        self.new = []
        self.created = set()
        self.ties = {}
        self.reconnected = []
        self.unstitched = []
        self.live = set()

    # Nets that can carry a changed value: the fan-out of new registers and of trusted words that no
    # frozen net carries. A rare word outside it is taken as unchanged.
    def taint(self):
        queue = []
        for net, word in self.changed_values.items():
            if net in self.mapping:
                continue
            name = self.changed.driver[net][0]
            if (anchored(name) and name not in self.frozen.cells) or (trusted(word) and word not in self.by_value):
                queue.append(net)
        tainted = set()
        while queue:
            net = queue.pop()
            if net in tainted:
                continue
            tainted.add(net)
            for name, pin in self.changed.loads.get(net, []):
                if not anchored(name):
                    queue.extend(self.changed.cells[name].outputs.values())
        return tainted

    def differs(self, net, old, values):
        word = self.changed_values[net]
        if self.mapping.get(net) == old:
            return False
        if word != values[old]:
            return True
        if trusted(word) or net not in self.tainted:
            return False
        return support(self.changed, net) != support(self.frozen, old)

    def frozen_reference(self, net, pin=None):
        self.live.add(net)
        name, driver_pin = self.frozen.driver[net]
        if name == "":
            return f"[port_net {database_name(net, escaped=False)}]"
        cell = self.frozen.cells[name]
        if not cell.inputs and cell.master.startswith("TIE"):
            return self.tie(cell.master, driver_pin)
        # A clock pin joins the leaf net of a frozen register on the same clock, not the gate's output.
        if pin == "CLK":
            sibling = self.sibling(net)
            if sibling:
                return f"[sink_net {database_name(sibling)} CLK]"
        return self.driver_reference(net)

    # A frozen net is found in the database from its driver pin, since buffers split many nets.
    def driver_reference(self, net):
        name, driver_pin = self.frozen.driver[net]
        if name not in self.layout_cells:
            raise PatchError(f"the driver of frozen net {net} is not in the layout")
        return f"[frozen_net {database_name(name)} {driver_pin}]"

    def sibling(self, net):
        for name, pin in self.frozen.loads.get(net, []):
            if pin == "CLK" and PLAIN_FLOP.match(self.frozen.cells[name].master):
                return name
        return None

    def tie(self, master, pin):
        if master not in self.ties:
            name = new_name(master.split("x")[0].lower())
            self.ties[master] = f"{name}_net"
            self.new.append((name, master))
            # The net takes a name of its own, since a netlist reader refuses a cell and a wire of one name.
            self.lines.append(f"[[new_cell {master} {name}] findITerm {pin}] connect [new_net {name}_net]")
        return f"[$block findNet {self.ties[master]}]"

    # A reference to the net in the database, building the cells behind it where no frozen net
    # carries its value.
    # A reference to the net in the database. Where no structural pair carries the value, the cells
    # behind it are copied from the changed netlist.
    def reference(self, net, pin=None):
        name, driver_pin = self.changed.driver[net]
        if name in self.created:
            return f"[$block findNet {new_name(net)}]"
        equal = self.paired_net(net)
        if equal is not None:
            return self.frozen_reference(equal, pin)
        cell = self.changed.cells[name]
        if cell.master.startswith("TIE"):
            return self.tie(cell.master, driver_pin)
        if anchored(name) and name in self.frozen.cells:
            raise PatchError(f"{name} drives {net} in both netlists, but its value differs")
        self.build(name)
        return f"[$block findNet {new_name(net)}]"

    # The copied logic reads only ports and the outputs of registers, clock gates and macros. Gates of
    # the frozen netlist are not read, since layout repair keeps their names but may have rebuilt the
    # logic in front of them, which only the registers are held to.
    def paired_net(self, net):
        equal = self.mapping.get(net)
        if equal is None:
            return None
        driver = self.frozen.driver[equal][0]
        if driver and (not anchored(driver) or driver not in self.layout_cells):
            return None
        return equal

    def build(self, name):
        if name in self.created:
            return
        cell = self.changed.cells[name]
        self.created.add(name)
        flop = PLAIN_FLOP.match(cell.master)
        if flop:
            master = f"SDFHx{flop.group(1)}_{flop.group(2)}"
            instance = database_name(name)
        elif anchored(name) and not cell.master.startswith(("ICG", "TIE")):
            raise PatchError(f"new cell {name} ({cell.master}) is neither a register nor a gate")
        else:
            master = cell.master
            instance = database_name(new_name(name) if not anchored(name) else name, escaped=anchored(name))
        self.new.append((name, master))
        self.lines.append("")
        self.lines.append(f"set cell [new_cell {master} {instance}]")
        for pin, net in sorted(cell.outputs.items()):
            self.lines.append(f"[$cell findITerm {pin}] connect [new_net {new_name(net)}]")
        connections = [(pin, self.reference(net, pin)) for pin, net in sorted(cell.inputs.items())]
        self.lines.append(f"set cell [$block findInst {instance}]")
        for pin, reference in connections:
            self.lines.append(f"[$cell findITerm {pin}] connect {reference}")
        if flop:
            sibling = self.sibling(self.mapping.get(cell.inputs["CLK"], ""))
            if sibling:
                self.lines.append(f"splice_scan $cell {database_name(sibling)}")
            else:
                self.lines.append("unstitched $cell")
                self.unstitched.append(name)

    def is_exact(self, name):
        return bool(name) and name.split("$")[0] in self.exact

    def sinks(self):
        for name, cell in self.changed.cells.items():
            if anchored(name) and name in self.frozen.cells:
                old = self.frozen.cells[name]
                for pin, net in sorted(cell.inputs.items()):
                    yield name, pin, net, old.inputs.get(pin)
        for port in self.changed.outputs:
            yield "", port, port, port

    def write(self):
        self.lines.append("set block [ord::get_db_block]")

        # Sinks whose value differs take the changed net. A sink counts as unchanged only on a
        # structural pair or a signature that is trusted.
        for name, pin, net, old in self.sinks():
            if old is None:
                raise PatchError(f"{name}.{pin} is new on a frozen cell")
        changes = []
        for name, pin, net, old in self.sinks():
            if self.is_exact(name) and pin != "CLK":
                changes.append((name, pin, net))
                continue
            if not self.differs(net, old, self.frozen_values):
                self.live.add(old)
                continue
            if pin == "CLK":
                raise PatchError(f"the clock of {name} changes, which this patch does not handle")
            changes.append((name, pin, net))

        for name, cell in self.changed.cells.items():
            if anchored(name) and name not in self.frozen.cells:
                self.build(name)

        self.lines.append("")
        self.lines.append("# RECONNECTED PINS")
        for name, pin, net in changes:
            reference = self.reference(net)
            self.reconnected.append((name or "port", pin))
            if name:
                self.lines.append(f"reconnect [sink_term {database_name(name)} {pin}] {reference}")
            else:
                self.lines.append(f"reconnect [port_term {database_name(pin, escaped=False)}] {reference}")

        # Frozen cells that lose their loads go in the layout's own sweep, since repair may have given
        # a cell of the synthesized netlist other loads there. The list is for the report.
        self.removed = self.dead()
        return "\n".join(self.lines) + "\n"

    # Frozen cells that no kept sink and no new cell reads any more.
    def dead(self):
        alive = set()
        queue = list(self.live)
        while queue:
            net = queue.pop()
            name, _ = self.frozen.driver.get(net, ("", ""))
            if not name or name in alive:
                continue
            alive.add(name)
            cell = self.frozen.cells[name]
            if anchored(name):
                continue
            queue.extend(cell.inputs.values())
        kept = {name for name in self.frozen.cells if anchored(name) and name in self.changed.cells}
        return [name for name in self.frozen.cells
                if name not in alive and name not in kept and not self.frozen.cells[name].master.startswith("TIE")]

    def report(self):
        masters = defaultdict(int)
        for name, master in self.new:
            masters[master] += 1
        removed = defaultdict(int)
        for name in self.removed:
            removed[self.frozen.cells[name].master] += 1
        flops = [name for name, master in self.new if master.startswith("SDFH")]
        text = [
            f"frozen netlist   {self.frozen.path}: {len(self.frozen.cells)} cells",
            f"changed netlist  {self.changed.path}: {len(self.changed.cells)} cells",
            f"new cells        {len(self.new)}",
            f"new registers    {len(flops)}",
            f"reconnected pins {len(self.reconnected)}",
            f"removed cells    {len(self.removed)}",
            f"unstitched flops {len(self.unstitched)}",
            "",
            "new cells by type",
        ]
        text += [f"  {count:4d}  {master}" for master, count in sorted(masters.items())]
        text += ["", "new registers"] + [f"  {name}" for name in flops]
        text += ["", "reconnected pins"] + [f"  {name} {pin}" for name, pin in self.reconnected]
        text += ["", "removed cells"] + [f"  {name} ({self.frozen.cells[name].master})" for name in self.removed]
        text += ["", "unstitched flops"] + [f"  {name}" for name in self.unstitched]
        return "\n".join(text) + "\n"


def main():
    sys.setrecursionlimit(20000)
    parser = argparse.ArgumentParser(description="Database edits that turn the frozen netlist into the changed one.")
    parser.add_argument("--frozen", required=True, help="frozen synthesized netlist")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the patched sources")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF views, for pin directions")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell Liberty files, for the cell functions")
    parser.add_argument("--layout", required=True, help="frozen final DEF, for the cells that repair kept")
    parser.add_argument("--exact", help="registers that an equivalence run found changed, one a line, whose logic is copied whole")
    parser.add_argument("--tcl", required=True, help="edits for the layout tool")
    parser.add_argument("--report", required=True)
    parser.add_argument("--most", type=int, default=2500, help="most new cells accepted")
    args = parser.parse_args()

    try:
        directions = lef_directions(args.lef)
        functions = liberty_functions(args.liberty)
        frozen = Netlist(args.frozen, directions)
        changed = Netlist(args.changed, directions)
        if frozen.inputs != changed.inputs or frozen.outputs != changed.outputs:
            raise PatchError("the ports differ")
        exact = []
        if args.exact:
            for line in Path(args.exact).read_text().splitlines():
                line = line.split("#")[0].split()
                if line:
                    exact.append(line[-1])
        patch = Patch(frozen, changed, functions, layout_names(args.layout), exact)
        edits = patch.write()
        report = patch.report()
    except PatchError as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        return 1

    Path(args.report).write_text(report)
    print("\n".join(report.splitlines()[:7]))
    if not patch.new and not patch.reconnected:
        print("eco_patch: the netlists do not differ", file=sys.stderr)
        return 1
    if len(patch.new) > args.most:
        print(f"eco_patch: {len(patch.new)} new cells exceed {args.most}", file=sys.stderr)
        return 1
    header = f"# Generated by scripts/eco_patch.py from {args.changed} against {args.frozen}.\n"
    Path(args.tcl).write_text(header + edits)
    return 0


if __name__ == "__main__":
    sys.exit(main())
