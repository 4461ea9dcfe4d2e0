#!/usr/bin/env python3
import argparse
import csv
import sys


CLASSES = ("input to register", "input to SRAM", "register to register", "register to SRAM", "SRAM to register",
           "register to output", "SRAM to output", "input to output")


def kind(point, macros):
    if "/" not in point:
        return "port"
    instance = point.rsplit("/", 1)[0]
    return "SRAM" if instance in macros else "register"


def read_setup(path):
    endpoints = {}
    macros = set()
    with open(path, newline="") as table:
        rows = list(csv.reader(table, delimiter="\t"))
    for row in rows:
        if row[0] == "macro_pin":
            macros.add(row[1].rsplit("/", 1)[0])
    for row in rows:
        if row[0] != "slack" or row[1] != "max" or row[2] not in ("setup", "output setup"):
            continue
        if len(row) < 7:
            raise SystemExit(f"{path}: short slack row {row}")
        slack, end, start = float(row[4]), row[5], row[6]
        begin = {"port": "input", "register": "register", "SRAM": "SRAM"}[kind(start, macros)]
        finish = {"port": "output", "register": "register", "SRAM": "SRAM"}[kind(end, macros)]
        endpoints[end] = (slack, f"{begin} to {finish}", start)
    if not endpoints:
        raise SystemExit(f"{path}: no setup slack rows")
    return endpoints


def main():
    parser = argparse.ArgumentParser(description="Setup slack by path class at two periods, from sign-off's tables.")
    parser.add_argument("--before", required=True, help="sta.tsv of the first layout")
    parser.add_argument("--after", required=True, help="sta.tsv of the second layout")
    parser.add_argument("--worst", type=int, default=10, help="worst endpoints of the second layout to list")
    args = parser.parse_args()

    before = read_setup(args.before)
    after = read_setup(args.after)

    print(f"{'class':22} {'endpoints':>9} {'worst before':>13} {'worst after':>12} {'shared, median change':>22}")
    for name in CLASSES:
        old = [value[0] for value in before.values() if value[1] == name]
        new = [value[0] for value in after.values() if value[1] == name]
        if not old and not new:
            continue
        shared = sorted(after[end][0] - before[end][0] for end in after
                        if after[end][1] == name and end in before)
        median = f"{1000 * shared[len(shared) // 2]:+.1f} ps" if shared else "none"
        worst_old = f"{1000 * min(old):+.1f} ps" if old else "none"
        worst_new = f"{1000 * min(new):+.1f} ps" if new else "none"
        print(f"{name:22} {len(new):9d} {worst_old:>13} {worst_new:>12} {median:>22}")

    print()
    print("worst endpoints after, with their slack before")
    for end, (slack, name, start) in sorted(after.items(), key=lambda item: item[1][0])[:args.worst]:
        old = f"{1000 * before[end][0]:+.1f} ps" if end in before else "not in the first layout"
        print(f"  {1000 * slack:+7.1f} ps  {name:20}  {start} -> {end}  (before: {old})")
    unknown = [value for value in after.values() if value[1] not in CLASSES]
    if unknown:
        print(f"unclassified endpoints: {len(unknown)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
