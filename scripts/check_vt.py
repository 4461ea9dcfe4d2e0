#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def masters_from_def(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        return []
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def masters_from_verilog(text):
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed or routed DEF, or a netlist")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    path = Path(args.design)
    try:
        text = path.read_text()
    except OSError as error:
        print(f"check_vt: FAIL, cannot read {path}: {error}")
        return 1
    masters = masters_from_def(text) if path.suffix == ".def" else masters_from_verilog(text)

    # Taps, fillers and decaps are left out, so the share is that of the cells that switch.
    counts = Counter()
    for master in masters:
        match = CELL.match(master)
        if match and not match.group(1).startswith(PHYSICAL):
            counts[match.group(2)] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"check_vt: FAIL, no standard cells found in {path}")
        return 1

    share = 100.0 * counts["SL"] / total
    for vt in ("R", "L", "SL"):
        print(f"{NAMES[vt]:<5} {counts[vt]:>7}  {100.0 * counts[vt] / total:5.1f} %")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"check_vt: {verdict}, SLVT {share:.1f} % of {total} cells, limit {args.limit:g} %")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
