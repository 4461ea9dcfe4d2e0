#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

UTILIZATION_TOLERANCE = 1.0  # percentage points around the target, on the routed design
ORIENTS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
PIN_SIDES = [("tp_", "west"), ("nq_", "east"), ("ring_", "north")]
SOUTH_PINS = re.compile(r"^(clk|rst_n|ring_clk|ring_rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")
OUTPUT_PINS = {"Y", "GCLK", "QN", "Q", "H", "L", "CON", "SN"}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def read_lef(paths):
    sizes, blocks = {}, set()
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["CLASS"] and words[1] == "BLOCK":
                blocks.add(name)
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    return sizes, blocks


def statements(text, section):
    body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not body:
        return []
    return [" ".join(item.split()) for item in body.group(1).split(";") if item.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, path, sizes, blocks):
        text = open(path).read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [v / self.dbu for v in die]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, _, step, _ = (int(v) for v in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count * step) / self.dbu))
        self.components = {}
        for item in statements(text, "COMPONENTS"):
            words = item.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
            if not place:
                self.components[unescape(words[1])] = (words[2], None, None)
                continue
            width, height = sizes[words[2]]
            orient = place.group(4)
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            x, y = int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu
            self.components[unescape(words[1])] = (words[2], (x, y, x + width, y + height), orient)
        self.blocks = blocks
        self.pins = {}
        for item in statements(text, "PINS"):
            name = unescape(item.split()[1])
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", item)
            self.pins[name] = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu) if place else None
        self.blockages = []
        for item in statements(text, "BLOCKAGES"):
            kind = re.match(r"- (LAYER (\S+)|PLACEMENT)", item)
            for rect in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
                box = tuple(int(v) / self.dbu for v in rect.groups())
                self.blockages.append((kind.group(2) or "PLACEMENT", box))
        self.nets = {}
        self.routed_layers = defaultdict(list)
        for item in statements(text, "NETS"):
            name = unescape(item.split()[1])
            head = item.split(" + ")[0]
            self.nets[name] = [(unescape(c), p) for c, p in re.findall(r"\( (\S+) (\S+) \)", head)]
            for layer, points in re.findall(r"(?:ROUTED|NEW) (M\d+) ((?:\( [^)]* \) ?)+)", item):
                self.routed_layers[layer].append((name, points))
        self.special = defaultdict(list)
        for item in statements(text, "SPECIALNETS"):
            for layer, width, points in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+)[^(]*((?:\( [^)]* \) ?)+)", item):
                coords = [tuple(c.split()) for c in re.findall(r"\( ([^)]*) \)", points)]
                self.special[layer].append((int(width) / self.dbu, coords))
        self.pin_nets = defaultdict(list)
        for net, members in self.nets.items():
            for component, pin in members:
                self.pin_nets[(component, pin)].append(net)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def segment_box(coords, dbu, half_width):
    points = []
    for x, y in (c[:2] for c in coords):
        points.append((x, y))
    xs, ys = [], []
    last = None
    for x, y in points:
        x = last[0] if x == "*" else float(x) / dbu
        y = last[1] if y == "*" else float(y) / dbu
        xs.append(x)
        ys.append(y)
        last = (x, y)
    return (min(xs) - half_width, min(ys) - half_width, max(xs) + half_width, max(ys) + half_width)


def read_pin_order(path):
    edges = {}
    edge = None
    for line in open(path):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] in ("west", "east", "north", "south"):
            edge = words[0]
            edges[edge] = []
        else:
            edges[edge].extend(words)
    return edges


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--routed", action="store_true",
                        help="judge the utilization; a placed design only reports it")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, blocks = read_lef(args.lef)
    design = Design(args.def_file, sizes, blocks)
    faults = []

    # CORE AND UTILIZATION
    margin = float(settings["core_margin"][0])
    core = (design.die[0] + margin, design.die[1] + margin, design.die[2] - margin, design.die[3] - margin)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    cell_area = macro_area = 0.0
    for master, box, _ in design.components.values():
        if box is None:
            faults.append(f"{master} instance is not placed")
            continue
        area = (box[2] - box[0]) * (box[3] - box[1])
        if master in blocks:
            macro_area += area
        elif not master.startswith(("FILLER", "DECAP")):
            cell_area += area
    utilization = 100 * (cell_area + macro_area) / (core_width * core_height)
    target = 100 * float(settings["core_utilization"][0])
    stage = "routed" if args.routed else "placed"
    print(f"core {core_width:.3f} x {core_height:.3f} um, aspect {core_width / core_height:.3f}, "
          f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"{stage} utilization {utilization:.1f} % (target {target:.0f} %)")
    if args.routed and abs(utilization - target) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization {utilization:.1f} % is off the target {target:.0f} % by over {UTILIZATION_TOLERANCE}")
    aspect = float(settings["core_aspect"][0])
    if abs(core_width / core_height - aspect) > 0.01:
        faults.append(f"core aspect {core_width / core_height:.3f} is not {aspect}")

    # KEEP-OUT
    width, height = (float(v) for v in settings["keepout_size"])
    share_x, share_y = (float(v) for v in settings["keepout_centre"])
    centre = (core[0] + share_x * core_width, core[1] + share_y * core_height)
    keepout = (centre[0] - width / 2, centre[1] - height / 2, centre[0] + width / 2, centre[1] + height / 2)
    halo_width = float(settings["keepout_halo"][0])
    halo = (keepout[0] - halo_width, keepout[1] - halo_width, keepout[2] + halo_width, keepout[3] + halo_width)
    print("keep-out {:.3f} {:.3f} {:.3f} {:.3f} um".format(*keepout))
    for name, (master, box, _) in design.components.items():
        if box and overlaps(box, halo):
            faults.append(f"{name} ({master}) lies in the keep-out or its halo")
    for row in design.rows:
        if overlaps((row[0], row[1], row[2], row[1] + 0.27), halo):
            faults.append("a placement row at y {:.3f} um crosses the keep-out halo".format(row[1]))
    placement_blocked = any(kind == "PLACEMENT" and box[0] <= halo[0] + 0.001 and box[1] <= halo[1] + 0.001
                            and box[2] >= halo[2] - 0.001 and box[3] >= halo[3] - 0.001
                            for kind, box in design.blockages)
    if not placement_blocked:
        faults.append("no placement blockage covers the keep-out halo")
    for layer in settings["keepout_block_layers"]:
        if not any(kind == layer and box[0] <= keepout[0] + 0.001 and box[1] <= keepout[1] + 0.001
                   and box[2] >= keepout[2] - 0.001 and box[3] >= keepout[3] - 0.001
                   for kind, box in design.blockages):
            faults.append(f"no {layer} routing blockage covers the keep-out")
        for width_um, coords in design.special.get(layer, []):
            if len(coords) >= 2 and overlaps(segment_box(coords, design.dbu, width_um / 2), keepout):
                faults.append(f"a supply wire on {layer} crosses the keep-out")
                break
        for net, points in design.routed_layers.get(layer, []):
            coords = [tuple(c.split()) for c in re.findall(r"\( ([^)]*) \)", points)]
            if len(coords) >= 2 and overlaps(segment_box(coords, design.dbu, 0), keepout):
                faults.append(f"net {net} is routed on {layer} over the keep-out")
                break

    # MACROS
    allowed = settings["macro_orients"]
    macros = {name: item for name, item in design.components.items() if item[0] in blocks}
    for name, (master, box, orient) in sorted(macros.items()):
        if ORIENTS.get(orient) not in allowed:
            faults.append(f"macro {name} is placed {ORIENTS.get(orient, orient)}, not {' or '.join(allowed)}")
        if box and not (box[0] >= core[0] - 0.001 and box[1] >= core[1] - 0.001
                        and box[2] <= core[2] + 0.001 and box[3] <= core[3] + 0.001):
            faults.append(f"macro {name} leaves the core")
    print(f"macros {len(macros)}")

    # PINS
    edges = {"west": design.die[0], "east": design.die[2], "south": design.die[1], "north": design.die[3]}
    for name, place in sorted(design.pins.items()):
        if name in ("VDD", "VSS"):
            continue
        side = "south" if SOUTH_PINS.match(name) else None
        side = side or next((edge for prefix, edge in PIN_SIDES if name.startswith(prefix)), None)
        if side is None:
            faults.append(f"pin {name} belongs to no edge")
            continue
        if place is None:
            faults.append(f"pin {name} is not placed")
            continue
        coordinate = place[0] if side in ("west", "east") else place[1]
        if abs(coordinate - edges[side]) > 0.5:
            faults.append(f"pin {name} is not on the {side} edge")
    for edge, ports in read_pin_order(args.pins).items():
        axis = 1 if edge in ("west", "east") else 0
        positions = []
        for port in ports:
            bits = sorted((int(m.group(1)), p) for p in design.pins
                          for m in [re.match(re.escape(port) + r"\[(\d+)\]$", p)] if m)
            names = [p for _, p in bits] or [port]
            positions += [design.pins[p][axis] for p in names if design.pins.get(p)]
        if positions != sorted(positions):
            faults.append(f"pins of the {edge} edge are out of the committed order")

    # ROUTING LAYERS
    low, high = settings["signal_layers"]
    if int(low[1:]) < 1 or int(high[1:]) > 7:
        faults.append(f"signals may use {low} to {high}, beyond M1 to M7")
    if sorted(settings["power_layers"]) != ["M8", "M9"]:
        faults.append(f"power straps are set on {settings['power_layers']}, not M8 and M9")
    for layer, wires in design.special.items():
        if layer in ("M1", "M2", "M8", "M9"):
            continue
        for width_um, coords in wires:
            if len(coords) >= 2:
                box = segment_box(coords, design.dbu, 0)
                if max(box[2] - box[0], box[3] - box[1]) > 2.0:
                    faults.append(f"a supply strap runs on {layer}")
                    break
    for layer in design.routed_layers:
        if int(layer[1:]) > int(high[1:]):
            faults.append(f"signal nets are routed on {layer}")

    # SCAN CHAINS
    faults += check_chains(design, int(settings["scan_chains"][0]), int(settings["scan_ring_chain"][0]))

    for fault in faults:
        print("FAIL", fault)
    print("floorplan check:", "fail" if faults else "pass", f"({len(faults)} faults)")
    return 1 if faults else 0


def readers(design, net):
    return [(c, p) for c, p in design.nets.get(net, []) if p not in OUTPUT_PINS and c != "PIN"]


def forward(design, net):
    """Scan inputs reached from a net, through buffers and inverters."""
    found = []
    for component, pin in readers(design, net):
        master = design.components[component][0]
        if pin == "SI":
            found.append(component)
        elif re.match(r"(BUF|HB|INV|CKINV)", master):
            for out in design.pin_nets[(component, "Y")]:
                found += forward(design, out)
    return found


def clock_root(design, flop, roots={}):
    net = design.pin_nets[(flop, "CLK")][0]
    if net not in roots:
        roots[net] = trace_clock(design, net)
    return roots[net]


def trace_clock(design, net):
    for _ in range(32):
        members = design.nets[net]
        ports = [p for c, p in members if c == "PIN"]
        if ports:
            return ports[0]
        source = next(((c, p) for c, p in members if c != "PIN" and p in OUTPUT_PINS), None)
        if source is None:
            return None
        master = design.components[source[0]][0]
        net = design.pin_nets[(source[0], "CLK" if master.startswith("ICG") else "A")][0]
    return None


def check_chains(design, count, ring_chain):
    faults = []
    flops = {name for name, item in design.components.items() if item[0].startswith("SDFH")}
    seen = set()
    for index in range(count):
        port = f"scan_in[{index}]"
        nets = design.pin_nets[("PIN", port)]
        chain = []
        net = nets[0] if nets else None
        while net is not None:
            following = forward(design, net)
            if not following:
                break
            if len(following) > 1:
                faults.append(f"chain {index} forks after {chain[-1] if chain else port}")
                break
            flop = following[0]
            if flop in chain:
                faults.append(f"chain {index} loops at {flop}")
                break
            chain.append(flop)
            out = design.pin_nets[(flop, "QN")]
            net = out[0] if out else None
        if not chain:
            faults.append(f"chain {index} is not stitched")
            continue
        tail = design.pin_nets[(chain[-1], "QN")][0]
        reached = reaches_port(design, tail, f"scan_out[{index}]")
        if not reached:
            faults.append(f"chain {index} does not end at scan_out[{index}]")
        domain = "ring_clk" if index == ring_chain else "clk"
        strangers = [f for f in chain if clock_root(design, f) != domain]
        if strangers:
            faults.append(f"chain {index} holds {len(strangers)} flops off {domain}, first {strangers[0]}")
        for position, flop in enumerate(chain):
            if "stage1" in flop:
                partner = flop.replace("stage1", "stage2", 1)
                if position == len(chain) - 1 or chain[position + 1] != partner:
                    faults.append(f"chain {index} leaves synchronizer stage {flop} for another flop than {partner}")
        twice = seen.intersection(chain)
        if twice:
            faults.append(f"chain {index} shares {len(twice)} flops with another chain")
        seen.update(chain)
        print(f"chain {index}: {len(chain)} flops on {domain}")
    missing = flops - seen
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, first {sorted(missing)[0]}")
    return faults


def reaches_port(design, net, port, depth=0):
    if ("PIN", port) in design.nets.get(net, []):
        return True
    if depth > 8:
        return False
    for component, pin in readers(design, net):
        if re.match(r"(BUF|HB|INV|CKINV)", design.components[component][0]):
            if any(reaches_port(design, out, port, depth + 1) for out in design.pin_nets[(component, "Y")]):
                return True
    return False


if __name__ == "__main__":
    sys.exit(main())
