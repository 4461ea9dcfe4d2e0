#!/usr/bin/env python3
import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Write a grade's design file from the delivered design's, with its own core clock and constraints.")
    parser.add_argument("source", type=Path, help="design file of the patched sources")
    parser.add_argument("out", type=Path)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--sdc", required=True)
    args = parser.parse_args()

    design = json.loads(args.source.read_text())
    core = design["clocks"][0]
    if core["port"] != "clk":
        raise SystemExit(f"first clock is {core['port']}, not clk")
    core["period_ns"] = args.period_ns
    core["target_ns"] = args.period_ns
    design["flow"]["sdc"] = [args.sdc]
    if not Path(args.sdc).exists():
        raise SystemExit(f"missing constraints: {args.sdc}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
