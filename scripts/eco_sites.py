#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from collections import defaultdict


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and macro:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_def(path):
    units = 1000.0
    rows = []
    cells = {}
    inside = False
    pending = ""
    for line in open(path):
        found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = float(found.group(1))
        found = re.match(r"ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", line)
        if found:
            x, y, count, step = map(int, found.groups())
            rows.append((x / units, y / units, count * step / units))
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        pending += " " + line.strip()
        if not pending.rstrip().endswith(";"):
            continue
        found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", pending)
        if found:
            name = found.group(1).replace("\\", "")
            cells[name] = (found.group(2), int(found.group(3)) / units, int(found.group(4)) / units)
        pending = ""
    if not rows or not cells:
        raise SystemExit(f"{path}: no rows or no placed components")
    return rows, cells


# New cells and their connections, from the patch's edits: frozen cells that they read or feed, and the
# new nets between them.
def read_edits(path):
    cells = {}
    drivers = {}
    readers = defaultdict(list)
    frozen_loads = defaultdict(list)
    current = None
    for line in open(path):
        found = re.match(r"set cell \[new_cell (\S+) \{(.+)\}\]", line)
        if found:
            current = found.group(2).replace("\\", "")
            cells[current] = {"master": found.group(1), "frozen": []}
            continue
        found = re.match(r"set cell \[\$block findInst \{(.+)\}\]", line)
        if found:
            current = found.group(1).replace("\\", "")
            continue
        found = re.match(r"\[\$cell findITerm (\S+)\] connect (.*)$", line)
        if found and current in cells:
            pin, target = found.groups()
            net = re.search(r"\[new_net (\S+)\]", target)
            if net:
                drivers[net.group(1)] = current
            net = re.search(r"\[\$block findNet (\S+)\]", target)
            if net:
                readers[net.group(1)].append(current)
            frozen = re.search(r"\[frozen_net \{(.+)\} \S+\]", target)
            if frozen and pin not in ("CLK", "SE", "SI"):
                cells[current]["frozen"].append(frozen.group(1).replace("\\", ""))
            continue
        found = re.match(r"reconnect \[sink_term \{(.+)\} \S+\] \[\$block findNet (\S+)\]", line)
        if found:
            frozen_loads[found.group(2)].append(found.group(1).replace("\\", ""))
    return cells, drivers, readers, frozen_loads


def main():
    parser = argparse.ArgumentParser(description="Free sites near the units that a netlist patch touches, against the new cells.")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF that the patch goes onto")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--edits", required=True, help="edits written by the netlist patch")
    parser.add_argument("--unit", action="append", required=True, help="NAME=REGEX on instance names")
    parser.add_argument("--margin", type=float, default=5.0, help="um added around each unit's box")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    rows, placed = read_def(args.layout)
    new, drivers, readers, frozen_loads = read_edits(args.edits)
    if not new:
        raise SystemExit(f"{args.edits}: no new cells")

    # Each new cell starts at the centre of the frozen cells that it connects to, and cells that meet
    # only new cells take the centre of those, over a few rounds.
    def centre(points):
        return (statistics.fmean(p[0] for p in points), statistics.fmean(p[1] for p in points))

    position = {}
    for name, cell in new.items():
        points = [placed[other][1:] for other in cell["frozen"] if other in placed]
        for net, driver in drivers.items():
            if driver == name:
                points += [placed[other][1:] for other in frozen_loads.get(net, []) if other in placed]
        if points:
            position[name] = centre(points)
    for _ in range(8):
        for name in new:
            if name in position:
                continue
            points = []
            for net, driver in drivers.items():
                if driver == name:
                    points += [position[other] for other in readers.get(net, []) if other in position]
            for net, names in readers.items():
                if name in names and drivers.get(net) in position:
                    points.append(position[drivers[net]])
            if points:
                position[name] = centre(points)
    unplaced = [name for name in new if name not in position]

    units = []
    members_of = {}
    for text in args.unit:
        label, pattern = text.split("=", 1)
        pattern = re.compile(pattern)
        members = [(x, y) for name, (master, x, y) in placed.items() if pattern.match(name)]
        members_of[label] = members
        if not members:
            raise SystemExit(f"unit {label}: no instance matches {pattern.pattern}")
        xs = sorted(x for x, y in members)
        ys = sorted(y for x, y in members)
        box = (xs[len(xs) // 20] - args.margin, ys[len(ys) // 20] - args.margin,
               xs[-1 - len(xs) // 20] + args.margin, ys[-1 - len(ys) // 20] + args.margin)
        units.append((label, box, len(members)))

    # A new cell belongs to the unit of the nearest named cell.
    named = [(x, y, label) for label, members in members_of.items() for x, y in members]
    share = defaultdict(list)
    for name, (px, py) in position.items():
        label = min(named, key=lambda cell: abs(cell[0] - px) + abs(cell[1] - py))[2]
        share[label].append(name)

    # Free row area in a box: row area less every placed cell but fill, clipped to the box.
    height = 0.27
    by_row = defaultdict(list)
    for name, (master, x, y) in placed.items():
        if master.startswith("FILLER") or master not in sizes:
            continue
        width, tall = sizes[master]
        if tall > 10 * height:
            continue
        by_row[round(y / height)].append((x, x + width))

    def free_area(box):
        total = 0.0
        for x, y, length in rows:
            if not (box[1] <= y and y + height <= box[3]):
                continue
            left, right = max(x, box[0]), min(x + length, box[2])
            if right <= left:
                continue
            used = sum(max(0.0, min(end, right) - max(start, left)) for start, end in by_row[round(y / height)])
            total += (right - left) - used
        return total * height

    print(f"{'unit':<24} {'box (um)':<30} {'cells':>6} {'free um2':>9} {'new cells':>9} {'new um2':>8} {'share':>6}")
    for label, box, count in units:
        names = share.get(label, [])
        area = sum(sizes[new[name]["master"]][0] * sizes[new[name]["master"]][1] for name in names)
        free = free_area(box)
        corner = f"({box[0]:.0f}, {box[1]:.0f}) to ({box[2]:.0f}, {box[3]:.0f})"
        print(f"{label:<24} {corner:<30} {count:>6} {free:>9.1f} {len(names):>9} {area:>8.1f} {100 * area / free if free else 0:>5.1f}%")
    print(f"new cells {len(new)}, placed by connection {len(position)}, with no placed connection {len(unplaced)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
