#!/usr/bin/env python3
"""Split the time of each queue-pair write under a capsule burst from a ring probe log."""
import argparse
import re
import sys

RING_NS = 10.0
LINE = re.compile(r"^PROBE (\d+) ring (\d+) core (\d+) caps (\d+) (\w+)(?: addr ([0-9a-f]+))?(?: write (\d))?")

# Event times are printed at the edge that first sees the event, one period of its own clock late.
RING_EVENTS = {"request", "issue", "ack_synced", "response_header", "response_data"}


def read_events(path, period_ns):
    events = []
    with open(path) as log:
        for text in log:
            if not text.startswith("PROBE"):
                continue
            match = LINE.match(text)
            if not match:
                sys.exit(f"unparsed probe line: {text.strip()}")
            kind = match.group(5)
            late = RING_NS if kind in RING_EVENTS else period_ns
            events.append({
                "ns": int(match.group(1)) / 1000.0 - late,
                "caps": int(match.group(4)),
                "kind": kind,
                "addr": match.group(6),
                "write": match.group(7) == "1",
            })
    if not events:
        sys.exit(f"{path}: no probe lines")
    return events


def accesses(events):
    """Group the events of each request for the node, from its header to its last response word."""
    groups = []
    current = None
    for event in events:
        if event["kind"] == "capsule":
            continue
        if event["kind"] == "request":
            current = {"addr": event["addr"], "write": event["write"], "request": event["ns"], "caps": event["caps"]}
            groups.append(current)
        elif current is not None and event["kind"] not in current:
            current[event["kind"]] = event["ns"]
            if event["kind"] == "response_data":
                current["caps_end"] = event["caps"]
                current = None
    return groups


def bursts(events, gap_ns):
    """First capsule of each run that follows an idle gap, with the times of every capsule in it."""
    runs = []
    last = None
    for event in events:
        if event["kind"] != "capsule":
            continue
        if last is None or event["ns"] - last > gap_ns:
            runs.append([])
        runs[-1].append(event["ns"])
        last = event["ns"]
    return runs


def split(access, period_ns):
    parts = {}
    parts["ring passage"] = access["issue"] - access["request"]
    parts["crossing in"] = access["seen"] - access["issue"]
    parts["register access"] = access["access_done"] - access["seen"]
    parts["wait at queue-pair word"] = access.get("qp_granted", 0.0) - access.get("qp_request", 0.0)
    parts["register access"] -= parts["wait at queue-pair word"]
    parts["acknowledge"] = access["acknowledge"] - access["access_done"]
    parts["crossing out"] = access["ack_synced"] - access["acknowledge"]
    parts["response"] = access["response_data"] + RING_NS - access["ack_synced"]
    return parts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--burst", type=int, default=96)
    args = parser.parse_args()

    events = read_events(args.log, args.period_ns)
    groups = [g for g in accesses(events) if "response_data" in g]
    runs = [r for r in bursts(events, 50 * args.period_ns) if len(r) >= args.burst]
    needed = ("issue", "seen", "access_done", "acknowledge", "ack_synced", "response_data")

    # A queue-pair write is QP_DATA_LO, QP_DATA_HI and QP_COMMAND, all written, inside a burst.
    writes = []
    for index in range(len(groups) - 2):
        trio = groups[index:index + 3]
        if [g["addr"] for g in trio] != ["024", "028", "020"] or not all(g["write"] for g in trio):
            continue
        if not all(key in g for g in trio for key in needed):
            sys.exit("a queue-pair write lacks an event of its access")
        for run in runs:
            if run[0] <= trio[0]["request"] <= run[args.burst - 1]:
                writes.append((trio, run))
    if not writes:
        sys.exit("no queue-pair write found inside a capsule burst")

    print(f"period {args.period_ns:.3f} ns, ring period {RING_NS:.1f} ns")
    for trio, run in writes:
        start = trio[0]["request"]
        end = trio[2]["response_data"] + RING_NS
        burst_ns = run[args.burst - 1] - run[0]
        taken = sum(1 for t in run if t <= end)
        print()
        print(f"write at {start:.1f} ns: {end - start:.1f} ns ({(end - start) / RING_NS:.1f} ring, "
              f"{(end - start) / args.period_ns:.1f} clk), burst of {args.burst} in {burst_ns:.1f} ns "
              f"({burst_ns / args.period_ns:.0f} clk); {sum(1 for t in run if t < start)} capsules of the burst "
              f"before the first word, {taken} by the last response word")
        totals = {}
        for access in trio:
            parts = split(access, args.period_ns)
            for name, value in parts.items():
                totals[name] = totals.get(name, 0.0) + value
        gaps = [trio[i + 1]["request"] - (trio[i]["response_data"] + RING_NS) for i in range(2)]
        totals["fabric between accesses"] = sum(gaps)
        print(f"  {'part':26s} {'ns':>7s} {'ring':>6s} {'clk':>6s}")
        for name, value in totals.items():
            print(f"  {name:26s} {value:7.1f} {value / RING_NS:6.1f} {value / args.period_ns:6.1f}")
        print(f"  {'total':26s} {sum(totals.values()):7.1f} {sum(totals.values()) / RING_NS:6.1f} "
              f"{sum(totals.values()) / args.period_ns:6.1f}")


if __name__ == "__main__":
    main()
