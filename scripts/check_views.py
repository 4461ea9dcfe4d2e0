#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from collections import defaultdict

TIME_TOLERANCE = 3.0   # ps between a model arc and the block's own path
EDGES = ("west", "east", "north", "south")


class CheckError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# LIBERTY

def braced(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1], index + 1
    raise CheckError("unbalanced braces in the Liberty file")


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


class Liberty:
    def __init__(self, path):
        text = open(path).read()
        self.templates = {}
        for match in re.finditer(r"lu_table_template\((\w+)\)", text):
            body, _ = braced(text, match.start())
            variables = dict(re.findall(r"(variable_\d) : (\w+);", body))
            indices = {key: numbers(values) for key, values in re.findall(r"(index_\d)\(\"([^\"]*)\"\)", body)}
            self.templates[match.group(1)] = (variables, indices)
        self.pins = {}
        for match in re.finditer(r"\n    pin\(\"([^\"]+)\"\)", text):
            body, _ = braced(text, match.start() + 1)
            self.pins[match.group(1)] = body

    def capacitance(self, pin):
        return float(re.search(r"\n      capacitance : ([\d.]+);", self.pins[pin]).group(1))

    def arcs(self, pin):
        body = self.pins[pin]
        arcs = []
        position = 0
        while True:
            start = body.find("timing()", position)
            if start < 0:
                return arcs
            group, position = braced(body, start)
            attributes = dict(re.findall(r"(related_pin|timing_type) : \"?(\w+)\"?;", group))
            attributes["early"] = "sdf_cond" in group
            tables = {}
            for table in re.finditer(r"(\w+)\((\w+)\) \{\s*values\(([^;]*)\);", group):
                tables[table.group(1)] = (table.group(2), table.group(3))
            attributes["tables"] = tables
            arcs.append(attributes)

    def lookup(self, table, **point):
        template, values = table
        variables, indices = self.templates[template]
        rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", values)]
        axes = [(indices["index_1"], point[variables["variable_1"]])]
        if "variable_2" in variables:
            axes.append((indices["index_2"], point[variables["variable_2"]]))
        else:
            rows = [rows[0]]
            axes.insert(0, ([0.0], 0.0))
        (index_1, x), (index_2, y) = axes
        return bilinear(index_1, index_2, rows, x, y)


def bracket(index, value):
    if len(index) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect.bisect_right(index, value), 1), len(index) - 1)
    lower = upper - 1
    return lower, upper, (value - index[lower]) / (index[upper] - index[lower])


def bilinear(index_1, index_2, rows, x, y):
    i0, i1, tx = bracket(index_1, x)
    j0, j1, ty = bracket(index_2, y)
    low = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * ty
    high = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * ty
    return low + (high - low) * tx


def read_paths(path):
    paths = []
    for chunk in open(path).read().split("Startpoint: ")[1:]:
        kind = re.search(r"Path Type: (max|min)", chunk).group(1)
        clocks = re.findall(r"^\s+([-\d.]+)\s+[-\d.]+\s+clock (\S+) \((rise|fall) edge\)", chunk, re.M)
        port = re.search(r"^\s*([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) ([\^v]) (\S+) \((in|out)\)", chunk, re.M)
        figures = {}
        for value, name in re.findall(r"^\s+([-\d.]+)\s+(data arrival time|data required time)$", chunk, re.M):
            figures.setdefault(name, float(value))
        uncertainty = re.search(r"^\s+([-\d.]+)\s+[-\d.]+\s+clock uncertainty", chunk, re.M)
        if not (clocks and port and len(figures) == 2 and uncertainty):
            raise CheckError(f"unreadable path in {path}: {chunk.splitlines()[0]}")
        paths.append({
            "kind": kind, "clock": clocks[-1][1], "launch_edge": float(clocks[0][0]),
            "capture_edge": float(clocks[-1][0]),
            "slew": float(port.group(1)), "time": float(port.group(3)), "edge": port.group(4),
            "port": port.group(5), "direction": port.group(6), "uncertainty": float(uncertainty.group(1)),
            "arrival": figures["data arrival time"], "required": figures["data required time"],
        })
    return paths


def read_loads(sdc):
    loads = {}
    for value, port in re.findall(r"^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", open(sdc).read(), re.M):
        loads[port] = float(value)
    return loads


def check_liberty(args):
    library = Liberty(args.lib)
    loads = read_loads(args.sdc)
    paths = read_paths(args.report)
    if not paths:
        raise CheckError(f"{args.report} holds no paths")
    failures = 0
    for path in paths:
        port, rise = path["port"], path["edge"] == "^"
        if port not in library.pins:
            raise CheckError(f"{port} is not a pin of the model")
        if path["direction"] == "in":
            kind = "setup_rising" if path["kind"] == "max" else "hold_rising"
            # Capture latency, pessimism removal and the check itself, counted from the capture edge.
            window = path["required"] - path["capture_edge"] - path["uncertainty"]
            through = path["arrival"] - path["time"]
            block = through - window if kind == "setup_rising" else window - through
            arcs = [arc for arc in library.arcs(port)
                    if arc["timing_type"] == kind and arc["related_pin"] == path["clock"]]
            table = "rise_constraint" if rise else "fall_constraint"
            point = {"related_pin_transition": 0.0, "constrained_pin_transition": path["slew"]}
        else:
            kind = "rising_edge"
            block = path["arrival"] - path["launch_edge"]
            arcs = [arc for arc in library.arcs(port)
                    if arc["timing_type"] == kind and arc["related_pin"] == path["clock"]
                    and arc["early"] == (path["kind"] == "min")]
            table = "cell_rise" if rise else "cell_fall"
            if port not in loads:
                raise CheckError(f"{port} has no set_load in {args.sdc}")
            point = {"input_net_transition": 0.0,
                     "total_output_net_capacitance": library.capacitance(port) + loads[port]}
        if len(arcs) != 1 or table not in arcs[0]["tables"]:
            raise CheckError(f"{port}: expected one {kind} arc with {table} from {path['clock']}, found {len(arcs)}")
        model = library.lookup(arcs[0]["tables"][table], **point)
        difference = model - block
        verdict = "ok" if abs(difference) <= TIME_TOLERANCE else "MISMATCH"
        failures += verdict != "ok"
        print(f"{port:22s} {kind:12s} {path['kind']} {'rise' if rise else 'fall'} model {model:9.2f} block {block:9.2f} "
              f"ps  difference {difference:6.2f}  {verdict}")
    print(f"liberty: {len(paths)} arcs, {failures} beyond {TIME_TOLERANCE} ps")
    return failures == 0


def table_points(library, template, values):
    """Each entry of a table with the point of its indices, as lookup() takes it."""
    variables, indices = library.templates[template]
    rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", values)]
    for i, row in enumerate(rows):
        for j, value in enumerate(row):
            point = {}
            if "variable_2" in variables:
                point[variables["variable_1"]] = indices["index_1"][i]
                point[variables["variable_2"]] = indices["index_2"][j]
            else:
                point[variables["variable_1"]] = indices["index_1"][j]
            yield point, value


def check_models(args):
    """Two timing models of the same block: the same pins and arcs, and each table within a tolerance."""
    units = []
    for path in (args.old, args.new):
        text = open(path).read(4000)
        time = re.search(r'time_unit : "1(ps|ns)";', text)
        load = re.search(r"capacitive_load_unit ?\(1, ?(fF|pF)\);", text, re.I)
        if not time or not load:
            raise CheckError(f"{path}: no time unit of 1ps or 1ns, or no load unit of 1fF or 1pF")
        units.append((time.group(1), load.group(1).lower()))
    if units[0] != units[1]:
        raise CheckError(f"the models use different units: {units}")
    to_ps = 1000.0 if units[0][0] == "ns" else 1.0
    to_ff = 1000.0 if units[0][1] == "pf" else 1.0
    old, new = Liberty(args.old), Liberty(args.new)
    if set(old.pins) != set(new.pins):
        raise CheckError(f"pins differ: {sorted(set(old.pins) ^ set(new.pins))[:5]}")
    if not old.pins:
        raise CheckError(f"{args.old} holds no pins")
    differences = []
    arcs = 0
    for pin in sorted(old.pins):
        differences.append((abs(new.capacitance(pin) - old.capacitance(pin)) * to_ff, pin, "capacitance (fF)"))
        key = lambda arc: (str(arc.get("related_pin")), str(arc.get("timing_type")), arc["early"])
        old_arcs, new_arcs = defaultdict(list), defaultdict(list)
        for arc in old.arcs(pin):
            old_arcs[key(arc)].append(arc)
        for arc in new.arcs(pin):
            new_arcs[key(arc)].append(arc)
        if {k: len(v) for k, v in old_arcs.items()} != {k: len(v) for k, v in new_arcs.items()}:
            raise CheckError(f"{pin}: the arcs differ")
        # Arcs with the same pin, type and condition are written in the same order by the same writer.
        pairs = [(arc, new_arcs[k][n]) for k, arcs_of_key in old_arcs.items() for n, arc in enumerate(arcs_of_key)]
        for arc, other in pairs:
            if set(arc["tables"]) != set(other["tables"]):
                raise CheckError(f"{pin}: tables of {key(arc)} differ")
            arcs += 1
            for name, (template, values) in arc["tables"].items():
                other_template, other_values = other["tables"][name]
                a, b = numbers(values), numbers(other_values)
                if not a or not b:
                    raise CheckError(f"{pin}: table {name} of {key(arc)} is empty")
                if template == other_template and len(a) == len(b):
                    worst = max(abs(x - y) for x, y in zip(a, b)) * to_ps
                else:
                    # The writer chose other index points: the new table is read at the old one's points.
                    worst = max(abs(value - new.lookup((other_template, other_values), **point))
                                for point, value in table_points(old, template, values)) * to_ps
                differences.append((worst, pin, f"{arc.get('timing_type')} from {arc.get('related_pin')} {name} (ps)"))
    differences.sort(reverse=True)
    for worst, pin, what in differences[:args.show]:
        print(f"{pin:24s} {what:52s} {worst:8.3f}")
    beyond = [entry for entry in differences if entry[0] > args.tolerance]
    print(f"models: {len(old.pins)} pins, {arcs} arcs, same pins and arcs; largest difference {differences[0][0]:.3f}, "
          f"{len(beyond)} beyond {args.tolerance} (ps or fF)")
    return not beyond


# DEF AND LEF

class Def:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.dbu for value in die.groups())
        self.pins = {}
        section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
        for item in section.group(2).split(";"):
            words = item.split()
            if not words:
                continue
            name, net = words[1], words[words.index("NET") + 1]
            if "SPECIAL" in words:
                continue
            layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", item)
            if len(layers) != 1 or not place:
                raise CheckError(f"DEF pin {name} has {len(layers)} shapes or no placement")
            if place.group(3) != "N":
                raise CheckError(f"DEF pin {name} is placed {place.group(3)}, which this check does not turn")
            layer, *box = layers[0]
            x, y = int(place.group(1)), int(place.group(2))
            box = [int(value) for value in box]
            self.pins[unescape(name)] = (layer, tuple(round((value + offset) / self.dbu, 3) for value, offset in
                                                      zip(box, (x, y, x, y))))
        self.blockages = defaultdict(list)
        section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
        for layer, *box in re.findall(r"- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                      section.group(1) if section else ""):
            self.blockages[layer].append(tuple(int(value) / self.dbu for value in box))
        self.straps = defaultdict(list)
        section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
        for item in section.group(1).split(";"):
            words = item.split()
            if not words:
                continue
            net = words[1]
            for layer, width, x0, y0, x1, y1 in re.findall(
                    r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", item):
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                x0, y0, x1, y1, half = (int(v) for v in (x0, y0, x1, y1, int(width) // 2))
                if y0 == y1:
                    box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                else:
                    box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                self.straps[(net, layer)].append(tuple(round(value / self.dbu, 3) for value in box))


def read_abstract(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if not macro:
        raise CheckError(f"{path} holds no MACRO")
    body = macro.group(2)
    size = tuple(float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", body).groups())
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
        shapes = defaultdict(list)
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT [^;]*;\n)+)", match.group(2)):
            for rect in re.findall(r"RECT ([^;]*);", rects):
                shapes[layer].append(tuple(round(float(value), 3) for value in rect.split()))
        use = re.search(r"USE (\S+) ;", match.group(2)).group(1)
        pins[match.group(1)] = (use, shapes)
    obstructions = defaultdict(list)
    section = re.search(r"^  OBS\n(.*?)^  END$", body, re.S | re.M)
    if not section:
        raise CheckError(f"{path} has no obstructions")
    for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT [^;]*;\n)+)", section.group(1)):
        for rect in re.findall(r"RECT ([^;]*);", rects):
            obstructions[layer].append(tuple(round(float(value), 3) for value in rect.split()))
    return size, pins, obstructions


def outside(boxes, area):
    x0, y0, x1, y1 = area
    return [box for box in boxes if not (box[0] >= x0 and box[1] >= y0 and box[2] <= x1 and box[3] <= y1)]


def area(boxes):
    return sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes)


def check_lef(args):
    design = Def(args.def_file)
    size, pins, obstructions = read_abstract(args.lef)
    failures = []
    die_size = (round(design.die[2] - design.die[0], 3), round(design.die[3] - design.die[1], 3))
    if size != die_size:
        failures.append(f"size {size} against the DEF's die {die_size}")

    signal = {name: value for name, value in pins.items() if value[0] == "SIGNAL"}
    if set(signal) != set(design.pins):
        failures.append(f"signal pins differ: {len(set(signal) - set(design.pins))} only in the LEF, "
                        f"{len(set(design.pins) - set(signal))} only in the DEF")
    wanted_layers = dict(zip(EDGES, args.pin_layers))
    x0, y0, x1, y1 = design.die
    for name, (layer, box) in design.pins.items():
        if name not in signal:
            continue
        shapes = signal[name][1]
        if dict(shapes) != {layer: [box]}:
            failures.append(f"pin {name}: LEF {dict(shapes)} against DEF {layer} {box}")
        edge = ("west" if box[0] == x0 else "east" if box[2] == x1 else
                "north" if box[3] == y1 else "south" if box[1] == y0 else None)
        if wanted_layers.get(edge) != layer:
            failures.append(f"pin {name} on the {edge} edge is on {layer}")

    for net in args.supplies:
        if net not in pins:
            failures.append(f"no supply pin {net}")
            continue
        shapes = pins[net][1]
        for layer in args.power_layers:
            lef_area, def_area = area(shapes.get(layer, [])), area(design.straps.get((net, layer), []))
            print(f"{net} {layer}: {len(shapes.get(layer, []))} straps in the LEF, "
                  f"{len(design.straps.get((net, layer), []))} in the DEF, {lef_area:.1f} and {def_area:.1f} um2")
            if layer not in args.compared_straps:
                continue
            lef_straps, def_straps = shapes.get(layer, []), design.straps.get((net, layer), [])
            if args.changed_within:
                lef_straps, def_straps = outside(lef_straps, args.changed_within), outside(def_straps, args.changed_within)
                print(f"{net} {layer}: {len(lef_straps)} and {len(def_straps)} straps outside "
                      f"{tuple(args.changed_within)}")
            if not def_area or sorted(lef_straps) != sorted(def_straps):
                failures.append(f"{net} straps on {layer} differ from the DEF")
        if set(shapes) != set(args.power_layers):
            failures.append(f"{net} is on {sorted(shapes)}")

    die_area = die_size[0] * die_size[1]
    if set(obstructions) != set(args.obstruction_layers):
        failures.append(f"obstructions on {sorted(obstructions)}, expected {args.obstruction_layers}")
    for layer in args.obstruction_layers:
        holes = design.blockages.get(layer, [])
        covered = area(obstructions.get(layer, []))
        expected = die_area - area(holes)
        print(f"{layer}: obstruction {covered:.1f} um2, die less keep-out {expected:.1f} um2")
        if abs(covered - expected) > 0.01:
            failures.append(f"{layer} obstruction covers {covered:.1f} um2, expected {expected:.1f}")
        for hole in holes:
            for box in obstructions.get(layer, []):
                if box[0] < hole[2] and hole[0] < box[2] and box[1] < hole[3] and hole[1] < box[3]:
                    failures.append(f"{layer} obstruction {box} covers the keep-out {hole}")
    if not any(design.blockages.get(layer) for layer in args.keepout_layers):
        failures.append(f"the DEF has no keep-out on {args.keepout_layers}")

    for failure in failures[:20]:
        print("FAIL", failure)
    print(f"lef: {len(signal)} signal pins, size {size[0]} x {size[1]} um, {len(failures)} faults")
    return not failures


# SPEF

def verilog_nets(path):
    """Each net of the top module with its count of connections, a port counting as one."""
    text = re.sub(r"//[^\n]*", "", open(path).read())
    module = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, re.S).group(1)
    nets = {}
    for kind, width, names in re.findall(r"^\s*(input|output|inout|wire)\s+(\[\d+:\d+\])?\s*([^;]*);", module, re.M):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if not name:
                continue
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            for bit in bits:
                nets[bit] = nets.get(bit, 0) + (kind != "wire")
    for connection in re.findall(r"\.\w+\s*\(([^()]*)\)", module):
        for token in re.findall(r"\\\S+|[^\s,{}]+", connection):
            token = token.lstrip("\\")
            if token in nets:
                nets[token] += 1
    return nets


def spef_nets(path):
    names = {}
    nets = set()
    with open(path) as spef:
        in_map = False
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                words = line.split()
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = unescape(words[1])
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET "):
                name = line.split()[1]
                nets.add(names.get(name, unescape(name)))
    return nets


def check_spef(args):
    netlist = verilog_nets(args.netlist)
    ok = True
    for path in args.spef:
        nets = spef_nets(path)
        unknown = nets - set(netlist)
        # A net with one connection, such as an unread SRAM output, has no wire and nothing to extract.
        dangling = {name for name in set(netlist) - nets if netlist[name] < 2}
        missing = set(netlist) - nets - dangling
        print(f"{path}: {len(nets)} nets, netlist {len(netlist)} of which {len(dangling)} have one connection, "
              f"{len(unknown)} not in the netlist, {len(missing)} connected nets not extracted")
        for name in sorted(missing)[:10]:
            print("  not extracted:", name)
        for name in sorted(unknown)[:10]:
            print("  not in the netlist:", name)
        if unknown or missing:
            ok = False
    print(f"spef: {'ok' if ok else 'FAIL'}")
    return ok


# SDC

def read_slacks(path):
    slacks = {}
    for line in open(path):
        words = line.split()
        if len(words) != 4:
            raise CheckError(f"unparsed line in {path}: {line.strip()}")
        slacks[tuple(words[:3])] = words[3]
    if not slacks:
        raise CheckError(f"{path} is empty")
    return slacks


def check_sdc(args):
    original, standalone = read_slacks(args.original), read_slacks(args.standalone)
    failures = 0
    timed = 0
    for key, slack in original.items():
        other = standalone.get(key)
        if slack != "untimed":
            timed += 1
        if other is None or other == "untimed" or slack == "untimed":
            same = other == slack
        else:
            same = abs(float(other) - float(slack)) <= args.tolerance
        if not same:
            failures += 1
            if failures <= 10:
                print("FAIL", " ".join(key), "original", slack, "standalone", other)
    print(f"sdc: {len(original)} pins sampled, {timed} timed, {failures} differ")
    return failures == 0 and timed > 0


# PIN ORDER

def read_pin_order(path):
    edges = {}
    edge = None
    for line in open(path):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] in EDGES:
            edge = words[0]
            edges[edge] = (float(words[1]), float(words[2]), [])
        elif edge is None:
            raise CheckError(f"unparsed line in {path}: {line.strip()}")
        else:
            edges[edge][2].extend(words)
    return edges


def check_pins(args):
    design = Def(args.def_file)
    order = read_pin_order(args.order)
    table = {}
    for line in open(args.table).readlines()[1:]:
        words = line.split()
        if len(words) != 5:
            raise CheckError(f"unparsed line in {args.table}: {line.strip()}")
        table[words[0]] = (words[1], words[2], float(words[3]), float(words[4]))
    failures = []
    if set(table) != set(design.pins):
        failures.append(f"{len(set(table) ^ set(design.pins))} pins differ between the table and the DEF")
    x0, y0, x1, y1 = design.die
    for name, (edge, layer, x, y) in table.items():
        if name not in design.pins:
            continue
        def_layer, box = design.pins[name]
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if def_layer != layer or abs(centre[0] - x) > 0.001 or abs(centre[1] - y) > 0.001:
            failures.append(f"{name}: table {layer} {x} {y}, DEF {def_layer} {centre}")

    for edge, (start, end, groups) in order.items():
        along = 1 if edge in ("west", "east") else 0
        low, high = design.die[along], design.die[along + 2]
        placed = sorted((value[2 + along], name) for name, value in table.items() if value[0] == edge)
        expected = []
        for group in groups:
            bits = sorted((int(re.search(r"\[(\d+)\]$", name).group(1)), name) for name in table
                          if re.fullmatch(re.escape(group) + r"\[\d+\]", name))
            expected.extend([name for _, name in bits] if bits else [group])
        names = [name for _, name in placed]
        if names != expected:
            first = next((index for index, pair in enumerate(zip(names, expected)) if pair[0] != pair[1]),
                         min(len(names), len(expected)))
            failures.append(f"{edge}: order differs from the pin-order file at position {first} "
                            f"({names[first:first + 1]} against {expected[first:first + 1]})")
        outside = [name for position, name in placed
                   if not low + start * (high - low) - 1 <= position <= low + end * (high - low) + 1]
        if outside:
            failures.append(f"{edge}: {len(outside)} pins outside the span {start} to {end}, first {outside[0]}")
        print(f"{edge}: {len(names)} pins, span {start} to {end}")
    for failure in failures[:20]:
        print("FAIL", failure)
    print(f"pins: {len(table)} pins, {len(failures)} faults")
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Hand-off views against the layout they came from")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("liberty", help="model arcs against the block's port paths at one corner")
    command.add_argument("--lib", required=True)
    command.add_argument("--report", required=True)
    command.add_argument("--sdc", required=True, help="the constraints that the model was written from")

    command = commands.add_parser("lef", help="abstract against the DEF")
    command.add_argument("--lef", required=True)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--pin-layers", nargs=4, default=["M4", "M4", "M5", "M5"],
                         help="signal pin layer on the west, east, north and south edges")
    command.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
    command.add_argument("--power-layers", nargs="+", default=["M8", "M9"])
    command.add_argument("--compared-straps", nargs="+", default=["M8", "M9"],
                         help="power layers whose straps must equal the DEF's; the others are listed only")
    command.add_argument("--changed-within", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                         help="an area whose straps may differ from the DEF's, in um")
    command.add_argument("--obstruction-layers", nargs="+", default=[f"M{n}" for n in range(1, 9)])
    command.add_argument("--keepout-layers", nargs="+", default=["M1", "M2", "M3", "M4"])

    command = commands.add_parser("spef", help="extracted nets against the netlist")
    command.add_argument("--netlist", required=True)
    command.add_argument("--spef", nargs="+", required=True)

    command = commands.add_parser("sdc", help="slack under the standalone constraints against the original")
    command.add_argument("--original", required=True)
    command.add_argument("--standalone", required=True)
    command.add_argument("--tolerance", type=float, default=0.001)

    command = commands.add_parser("pins", help="pin table against the DEF and the pin-order file")
    command.add_argument("--table", required=True)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--order", required=True)

    command = commands.add_parser("models", help="two timing models of the block at one corner against each other")
    command.add_argument("--old", required=True)
    command.add_argument("--new", required=True)
    command.add_argument("--tolerance", type=float, default=TIME_TOLERANCE,
                         help="largest difference of any table entry in ps, or of a pin capacitance in fF")
    command.add_argument("--show", type=int, default=10, help="how many of the largest differences to list")

    args = parser.parse_args()
    checks = {"models": check_models, "liberty": check_liberty, "lef": check_lef, "spef": check_spef, "sdc": check_sdc, "pins": check_pins}
    try:
        ok = checks[args.command](args)
    except (CheckError, OSError, KeyError, ValueError, AttributeError) as error:
        print(f"{args.command}: cannot check: {error!r}")
        return 1
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
