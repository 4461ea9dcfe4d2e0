#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path


class Layout:
    def __init__(self, path):
        self.path = path
        self.die = None
        self.rows = []
        self.pins = {}
        self.cells = {}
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
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                statement += words
                if statement[-1] != ";":
                    continue
                if section == "PINS":
                    self.pins[statement[1]] = " ".join(statement[2:])
                else:
                    self.component(statement)
                statement = []
        if self.die is None or not self.rows or not self.cells:
            raise ValueError(f"{path}: no outline, rows or components")

    def component(self, words):
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (word, int(words[index + 2]), int(words[index + 3]), words[index + 5])
        self.cells[name] = (master, place)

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


def main():
    parser = argparse.ArgumentParser(description="Outline, pins, macros and moved cells of a layout against its frozen start.")
    parser.add_argument("--frozen", required=True, help="frozen final DEF")
    parser.add_argument("--changed", required=True, help="DEF after the change")
    parser.add_argument("--report", required=True)
    parser.add_argument("--macros", default="fake*", help="masters of the macros")
    parser.add_argument("--skip", default="FILLER*", help="masters left out of the counts (fill)")
    parser.add_argument("--most-moved", type=float, default=3.0, help="percent of frozen instances that may move")
    args = parser.parse_args()

    try:
        frozen = Layout(args.frozen)
        changed = Layout(args.changed)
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

    lines.append("")
    lines += [f"FAIL {fault}" for fault in faults] or ["PASS outline, pins and macros unchanged"]
    Path(args.report).write_text("\n".join(lines) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
