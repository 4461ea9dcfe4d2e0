#!/usr/bin/env python3
"""Capsule backlog against one capsule offered every 6 cycles, and the causes of intake waits, from an intake probe log."""
import argparse
import re
import sys

TAKE = re.compile(r"^INTAKE (\d+) take$")
PORT = re.compile(r"^INTAKE (\d+) port_wait$")
WAIT = re.compile(r"^INTAKE (\d+) wait qp (\d) lid (\d) lane (\d) submit (\d) credit (\d) request (\d) "
                  r"head (\d)(\d)(\d) credits (\d) read (\d)(\d)(\d) entry (\d)(\d)(\d) resume (\d)$")


def read_log(path):
    takes, ports, waits = [], set(), {}
    with open(path) as log:
        for text in log:
            if not text.startswith("INTAKE"):
                continue
            text = text.strip()
            if match := TAKE.match(text):
                takes.append(int(match.group(1)))
            elif match := PORT.match(text):
                ports.add(int(match.group(1)))
            elif match := WAIT.match(text):
                fields = [int(x) for x in match.groups()]
                waits[fields[0]] = fields[1:]
            else:
                sys.exit(f"unparsed probe line: {text}")
    if not takes:
        sys.exit(f"{path}: no capsule taken")
    return takes, ports, waits


def causes(fields):
    """Every condition that held the capsule in admission in one cycle; several can hold at once."""
    qp, lid, lane, submit, credit, request = fields[:6]
    head_valid, head_waiting, head_resume = fields[6:9]
    found = []
    if not qp:
        found.append("queue-pair word not yet read")
    if not lid:
        found.append("no free LID")
    if lane:
        found.append("lane held by a resumed write")
    if submit and not credit:
        if head_valid and head_resume and head_waiting:
            found.append("no builder record, head is a resumed write waiting for its context")
        else:
            found.append("no builder record, records on the lane or leaving")
    if not submit and not request:
        found.append("work-request register full")
    return found or ["other"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--window", type=int, default=3000)
    parser.add_argument("--settle", type=int, default=800, help="cycles from the first sustained capsule to the window")
    args = parser.parse_args()

    takes, ports, waits = read_log(args.log)

    # The sustained phase starts at the first take followed by ten takes at most 12 cycles apart.
    first = None
    for index in range(len(takes) - 10):
        if all(takes[i + 1] - takes[i] <= 12 for i in range(index, index + 10)):
            first = takes[index]
            break
    if first is None:
        sys.exit("no sustained phase found")
    start = first + args.settle
    end = start + args.window

    taken_before = sum(1 for t in takes if t < start)
    largest = 0
    backlog_end = 0
    index = taken_before
    done = 0
    for cycle in range(start, end):
        while index < len(takes) and takes[index] <= cycle:
            index += 1
            done += 1
        offered = (cycle - start) // 6 + 1
        largest = max(largest, offered - done)
        backlog_end = offered - done

    in_window = [c for c in sorted(waits) if start <= c < end]
    held = {}
    for cycle in in_window:
        for name in causes(waits[cycle]):
            held.setdefault(name, []).append(cycle)
    port_cycles = sorted(c for c in ports if start <= c < end)

    print(f"window cycles {start} to {end} (sustained phase from {first}); capsules taken {done} against "
          f"{args.window // 6} offered at one every 6 cycles")
    print(f"largest backlog {largest}, backlog at the window's end {backlog_end}")
    print(f"cycles with tp_cap_valid high and tp_cap_ready low: {len(port_cycles)}"
          + (f" ({port_cycles[0]} to {port_cycles[-1]})" if port_cycles else ""))
    print(f"cycles in which admission held a capsule: {len(in_window)}, by condition (a cycle can have several):")
    for name, cycles in sorted(held.items(), key=lambda item: -len(item[1])):
        print(f"  {len(cycles):4d}  {name}")


if __name__ == "__main__":
    main()
