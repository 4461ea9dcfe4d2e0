#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import re
import sys
from collections import Counter
from pathlib import Path

# A via that VIAS does not define is one of the technology's own (VIA12, VIA45). Its name gives
# its metals, as do those of the generated vias (via5_6_..., VIA45_1_4_...), and the cut between
# Ma and Mb is Va.
VIA_NAME = re.compile(r"via(\d)_?(\d)", re.IGNORECASE)
POINT = re.compile(r"\( (-?\d+) (-?\d+)(?: -?\d+)? \)")
ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
SHAPES = ("RECT", "POLYGON", "VIA")
ELEMENT_OPTIONS = ("SHAPE", "MASK", "STYLE")


class Layout:
    def __init__(self, path, read_wiring=False):
        self.path = path
        self.read_wiring = read_wiring
        self.die = None
        self.rows = []
        self.pins = {}
        self.cells = {}
        self.vias = {}
        self.supply = {}
        self.routes = {}
        self.read(path)

    def read(self, path):
        section = None
        statement = []
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        self.die = tuple(int(word) for word in re.findall(r"-?\d+", line))
                    elif words[0] == "ROW":
                        self.rows.append((int(words[3]), int(words[4]), words[5], line))
                    elif words[0] in ("PINS", "COMPONENTS"):
                        section = words[0]
                    elif self.read_wiring and words[0] in ("VIAS", "SPECIALNETS", "NETS"):
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                statement += words
                if statement[-1] != ";":
                    continue
                if section == "PINS":
                    self.pins[statement[1]] = " ".join(statement[2:])
                elif section == "COMPONENTS":
                    self.component(statement)
                elif section == "VIAS":
                    self.via(statement)
                elif section == "SPECIALNETS":
                    self.supply[statement[1]] = Counter(wiring(statement))
                else:
                    elements = sorted(set(wiring(statement)))
                    self.routes[statement[1]] = hashlib.sha1("\n".join(elements).encode()).digest()
                statement = []
        if self.die is None or not self.rows or not self.cells:
            raise ValueError(f"{path}: no outline, rows or components")
        if self.read_wiring and not self.routes:
            raise ValueError(f"{path}: no nets")

    def component(self, words):
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (word, int(words[index + 2]), int(words[index + 3]), words[index + 5])
        self.cells[name] = (master, place)

    def via(self, words):
        layers = []
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers += words[index + 1:index + 4]
            elif word in ("RECT", "POLYGON") and words[index + 1] not in layers:
                layers.append(words[index + 1])
        self.vias[words[1]] = layers

    def via_layers(self, name):
        if name in self.vias:
            return self.vias[name]
        found = VIA_NAME.match(name)
        if found:
            return [f"M{found.group(1)}", f"V{found.group(1)}", f"M{found.group(2)}"]
        return [name]

    def layers(self, element):
        words = element.split()
        if words[0] == "VIA":
            return set(self.via_layers(words[1]))
        found = {words[1]} if words[0] in ("RECT", "POLYGON") else {words[0]}
        for index in range(1, len(words)):
            word = words[index]
            after_point = words[index - 1] == ")" or (index > 1 and words[index - 2] == "MASK")
            if after_point and word not in ("(", "RECT", "VIRTUAL", "MASK", "+", "DO") and not word.isdigit():
                found.update(self.via_layers(word))
        return found

    def core(self):
        sites = {}
        for x, y, orient, line in self.rows:
            found = re.search(r"DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
            count, step = int(found.group(1)), int(found.group(3))
            sites.setdefault("x", []).extend([x, x + count * step])
            sites.setdefault("y", []).append(y)
        heights = sorted(set(sites["y"]))
        pitch = heights[1] - heights[0] if len(heights) > 1 else 0
        return (min(sites["x"]), heights[0], max(sites["x"]), heights[-1] + pitch)


# Each routing element of a net statement becomes one string, a wire, via or patch. A '*' in a point
# is replaced by the coordinate that it repeats, so that equal geometry gives equal strings.
def wiring(words):
    elements = []
    element = None
    for index, word in enumerate(words):
        following = words[index + 1] if index + 1 < len(words) else ""
        if word == "NEW" and element is not None:
            element = []
            elements.append(element)
        elif word == "+" and (following in ROUTING or following in SHAPES):
            element = []
            elements.append(element)
        elif word == "+" and following not in ELEMENT_OPTIONS:
            element = None
        elif element is not None and word != ";" and not (word in ROUTING and words[index - 1] == "+"):
            element.append(word)
    return [" ".join(resolve(element)) for element in elements if element]


def resolve(words):
    if "*" not in words:
        return words
    previous = [None, None]
    place = None
    for index, word in enumerate(words):
        if word == "(":
            place = None if words[index - 1] == "RECT" else 0
        elif word == ")":
            place = None
        elif place is not None and place < 2:
            if word == "*":
                words[index] = previous[place]
            else:
                previous[place] = word
            place += 1
    return words


def net_wiring(path, names):
    found = {}
    section = False
    keep = False
    statement = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if not section:
                section = words[0] == "NETS"
                continue
            if words[0] == "END":
                break
            if words[0] == "-":
                keep = words[1] in names
            if not keep:
                continue
            statement += words
            if statement[-1] == ";":
                found[statement[1]] = set(wiring(statement))
                statement = []
    return found


def extent(elements):
    xs, ys = [], []
    for element in elements:
        words = element.split()
        half = int(words[1]) // 2 if words[1].isdigit() else 0
        for x, y in POINT.findall(element):
            xs += [int(x) - half, int(x) + half]
            ys += [int(y) - half, int(y) + half]
    return (min(xs), min(ys), max(xs), max(ys)) if xs else (0, 0, 0, 0)


def layer_order(name):
    found = re.fullmatch(r"([MV])(\d+)", name)
    return (int(found.group(2)), found.group(1), "") if found else (100, "", name)


def main():
    parser = argparse.ArgumentParser(description="Outline, pins, macros and moved cells of a layout against its frozen start.")
    parser.add_argument("--frozen", required=True, help="frozen final DEF")
    parser.add_argument("--changed", required=True, help="DEF after the change")
    parser.add_argument("--report", required=True)
    parser.add_argument("--macros", default="fake*", help="masters of the macros")
    parser.add_argument("--skip", default="FILLER*", help="masters left out of the counts (fill)")
    parser.add_argument("--most-moved", type=float, default=3.0, help="percent of frozen instances that may move")
    parser.add_argument("--metal-only", action="store_true",
                        help="only wires and vias may change, every cell and fill stays as frozen")
    parser.add_argument("--untouched", nargs="+", default=[], metavar="LAYER",
                        help="layers on which no wiring may change (with --metal-only)")
    parser.add_argument("--most-rerouted", type=int, help="nets that may be rerouted (with --metal-only)")
    args = parser.parse_args()
    if (args.untouched or args.most_rerouted is not None) and not args.metal_only:
        parser.error("--untouched and --most-rerouted need --metal-only")

    try:
        frozen = Layout(args.frozen, args.metal_only)
        changed = Layout(args.changed, args.metal_only)
    except (OSError, ValueError) as error:
        Path(args.report).write_text(f"FAIL {error}\n")
        print(f"compare_frozen: {error}", file=sys.stderr)
        return 1

    lines = [f"frozen   {args.frozen}", f"changed  {args.changed}", ""]
    faults = []
    micron = float(frozen.units)

    def box(values):
        return "(" + ", ".join(f"{value / micron:.3f}" for value in values) + ")"

    # OUTLINE
    for name, old, new in (("die", frozen.die, changed.die), ("core", frozen.core(), changed.core())):
        same = old == new
        lines.append(f"{name:<8} {box(old)} -> {box(new)}  {'same' if same else 'DIFFERS'}")
        if not same:
            faults.append(f"{name} outline differs")

    # PINS
    moved_pins = sorted(name for name in frozen.pins if changed.pins.get(name) != frozen.pins[name])
    extra_pins = sorted(set(changed.pins) - set(frozen.pins))
    lines.append(f"pins     {len(frozen.pins)} frozen, {len(moved_pins)} differ, {len(extra_pins)} new")
    for name in moved_pins + extra_pins:
        lines.append(f"  pin {name}: {frozen.pins.get(name, 'none')} -> {changed.pins.get(name, 'none')}")
        faults.append(f"pin {name} differs")

    # MACROS
    macros = sorted(name for name, (master, place) in frozen.cells.items() if fnmatch.fnmatch(master, args.macros))
    lines.append(f"macros   {len(macros)}")
    for name in macros:
        old = frozen.cells[name]
        new = changed.cells.get(name)
        same = new == old
        place = old[1]
        lines.append(f"  {name} {old[0]} {place[0]} ({place[1] / micron:.3f}, {place[2] / micron:.3f}) {place[3]}"
                     f"  {'same' if same else 'DIFFERS: ' + str(new)}")
        if not same:
            faults.append(f"macro {name} differs")

    # INSTANCES
    counted = {name: cell for name, cell in frozen.cells.items() if not fnmatch.fnmatch(cell[0], args.skip)}
    added = [name for name, cell in changed.cells.items()
             if name not in frozen.cells and not fnmatch.fnmatch(cell[0], args.skip)]
    removed = [name for name in counted if name not in changed.cells]
    resized = [name for name in counted if name in changed.cells and changed.cells[name][0] != counted[name][0]]
    moved = [name for name in counted if name in changed.cells and changed.cells[name][1][1:] != counted[name][1][1:]]
    fixed = [name for name in counted if name in changed.cells and changed.cells[name][1][0] != counted[name][1][0]]
    total = len(counted)
    share = 100.0 * len(moved) / total
    lines.append("")
    lines.append(f"{'instances':<10} {'count':>7} {'share':>8}")
    lines.append(f"{'frozen':<10} {total:>7} {100.0:>7.2f}%")
    for name, items in (("moved", moved), ("added", added), ("removed", removed), ("resized", resized),
                        ("restated", fixed)):
        lines.append(f"{name:<10} {len(items):>7} {100.0 * len(items) / total:>7.2f}%")
    if share > args.most_moved:
        faults.append(f"{share:.2f}% of the frozen instances moved, above {args.most_moved}%")
    lines.append("")
    lines += [f"  moved {name}: {counted[name][1]} -> {changed.cells[name][1]}" for name in moved[:200]]
    lines += [f"  resized {name}: {counted[name][0]} -> {changed.cells[name][0]}" for name in resized[:200]]
    lines += [f"  restated {name}: {counted[name][1][0]} -> {changed.cells[name][1][0]}" for name in fixed[:50]]

    passed = "PASS outline, pins and macros unchanged"
    if args.metal_only:
        # Each list of faults is cut short, since a wholesale change would otherwise fill the report.
        def add_faults(messages):
            faults.extend(messages[:50])
            if len(messages) > 50:
                faults.append(f"{len(messages) - 50} more as above")

        # CELLS
        differ = [name for name, cell in frozen.cells.items() if changed.cells.get(name) != cell]
        differ = sorted(differ + [name for name in changed.cells if name not in frozen.cells])
        lines.append("")
        lines.append(f"cells    {len(frozen.cells)} frozen with fill, {len(differ)} differ")
        lines += [f"  cell {name}: {frozen.cells.get(name, 'none')} -> {changed.cells.get(name, 'none')}"
                  for name in differ[:200]]
        add_faults([f"cell {name} differs" for name in differ])

        # SIGNAL NETS
        untouched = set(args.untouched)
        rerouted = sorted(name for name in set(frozen.routes) | set(changed.routes)
                          if frozen.routes.get(name) != changed.routes.get(name))
        old_wiring = net_wiring(args.frozen, set(rerouted)) if rerouted else {}
        new_wiring = net_wiring(args.changed, set(rerouted)) if rerouted else {}
        lines.append("")
        lines.append(f"rerouted nets {len(rerouted)}")
        rewired = []
        for name in rerouted:
            old, new = old_wiring.get(name, set()), new_wiring.get(name, set())
            layers = set()
            for element in old - new:
                layers |= frozen.layers(element)
            for element in new - old:
                layers |= changed.layers(element)
            state = ""
            if name not in frozen.routes:
                state = "  new net"
            elif name not in changed.routes:
                state = "  removed net"
            lines.append(f"  {name}: layers {' '.join(sorted(layers, key=layer_order))}{state}")
            if layers & untouched:
                rewired.append(f"net {name} rewired on {' '.join(sorted(layers & untouched, key=layer_order))}")
        add_faults(rewired)
        if args.most_rerouted is not None and len(rerouted) > args.most_rerouted:
            faults.append(f"rerouted nets {len(rerouted)}, above {args.most_rerouted}")

        # SUPPLY NETS
        # A via counts on each layer that it touches, its two metals and its cut.
        lines.append("")
        for name in sorted(set(frozen.supply) | set(changed.supply)):
            before, after = frozen.supply.get(name, Counter()), changed.supply.get(name, Counter())
            added, removed = after - before, before - after
            counts = {}
            for element, count in added.items():
                for layer in changed.layers(element):
                    counts.setdefault(layer, [0, 0])[0] += count
            for element, count in removed.items():
                for layer in frozen.layers(element):
                    counts.setdefault(layer, [0, 0])[1] += count
            if not counts:
                lines.append(f"supply {name} unchanged")
                continue
            for layer in sorted(counts, key=layer_order):
                lines.append(f"supply {name} {layer} +{counts[layer][0]} -{counts[layer][1]}")
                if layer in untouched:
                    faults.append(f"supply {name} changed on {layer}")
            lines.append(f"supply {name} changed within {box(extent(list(added) + list(removed)))}")
        passed = f"PASS outline, pins, macros and cells unchanged, rerouted nets {len(rerouted)}"

    lines.append("")
    lines += [f"FAIL {fault}" for fault in faults] or [passed]
    Path(args.report).write_text("\n".join(lines) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
