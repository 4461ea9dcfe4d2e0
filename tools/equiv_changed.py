#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

CONSTANT = re.compile(r"\d*'s?[bhdoBHDO][0-9a-fA-FxzXZ_?]+|\b\d+\b")
NET = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)")
INSTANCE = re.compile(r"^  (\\?\S+)\s+(?:#\(|\S+\s*\()")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")
SLICE = re.compile(r"^\\(\S+)\s*(?:\[(\d+)(?::(\d+))?\])?$")


class ReportError(Exception):
    pass


def nets(expression):
    return {escaped or plain for escaped, plain in NET.findall(CONSTANT.sub(" ", expression))}


# REFERENCE
# Word-level cells of the reference, read as inputs and outputs by word. A word that a cell reads
# counts as reaching every word that it writes, which overstates the fan-out but never misses it.
def read_reference(path):
    cells = []
    registers = {}
    lines = Path(path).read_text().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        if line.startswith("  assign "):
            target, _, source = line[len("  assign "):].rstrip(";").partition(" = ")
            if not source:
                raise ReportError(f"{path}: cannot read '{line.strip()}'")
            cells.append(("assign", "", nets(source), nets(target)))
            continue
        match = INSTANCE.match(line)
        if not match or line.strip().startswith(("input", "output", "wire", "reg", "module", "inout")):
            continue
        kind = match.group(1)
        width = 1
        name = ""
        pins = {}
        while index < len(lines) and not lines[index].strip().startswith(");"):
            body = lines[index]
            index += 1
            found = re.search(r"\.WIDTH\(32'd(\d+)\)", body)
            if found:
                width = int(found.group(1))
            found = re.match(r"^  \) (\S+) \($", body)
            if found:
                name = found.group(1)
                continue
            found = PIN.match(body)
            if found:
                pins[found.group(1)] = found.group(2)
        if not kind.startswith("\\$"):
            cells.append(("box", name, set(), set()))
            continue
        if kind in ("\\$dff", "\\$adff", "\\$sdff", "\\$dffe", "\\$sdffe", "\\$adffe"):
            if "D" not in pins or "Q" not in pins:
                raise ReportError(f"{path}: register {name} without D or Q")
            registers[name] = (width, pins["Q"].strip(), nets(pins["D"]))
            continue
        outputs = {"Y"} if "Y" in pins else set()
        if not outputs:
            raise ReportError(f"{path}: cell {name} of {kind} has no output Y")
        inputs = set()
        for pin, expression in pins.items():
            if pin != "Y":
                inputs |= nets(expression)
        cells.append((kind, name, inputs, nets(pins["Y"])))
    if not registers:
        raise ReportError(f"{path}: no registers read")
    return cells, registers


def bit_names(width, output):
    match = SLICE.match(output)
    if not match:
        raise ReportError(f"register output '{output}' is not one word")
    word, high, low = match.group(1), match.group(2), match.group(3)
    if high is None:
        return [(word, None)] if width == 1 else [(word, bit) for bit in range(width)]
    high = int(high)
    low = high if low is None else int(low)
    return [(word, bit) for bit in range(low, high + 1)]


# Registers whose next state reads a register of the reference that has no partner.
def fan_out(reference, unpartnered):
    cells, registers = read_reference(reference)
    start = set()
    for golden in unpartnered:
        name = golden.split("[")[0]
        if name not in registers:
            raise ReportError(f"register {golden} is not in {reference}")
        start |= nets(registers[name][1])
    readers = {}
    for _, _, inputs, outputs in cells:
        for net in inputs:
            readers.setdefault(net, []).append(outputs)
    reached = set(start)
    queue = list(start)
    while queue:
        net = queue.pop()
        for outputs in readers.get(net, ()):
            for word in outputs - reached:
                reached.add(word)
                queue.append(word)
    found = []
    for name, (width, output, inputs) in registers.items():
        if inputs & reached:
            found += bit_names(width, output)
    return found


# NETLIST
def netlist_registers(path):
    names = set()
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(\S+)\s+\\(\S+?)(\$_\S+)?\s*\($", line)
        if match and (match.group(3) or match.group(1).startswith("ICG")):
            names.add(match.group(2))
    if not names:
        raise ReportError(f"{path}: no registers read")
    return names


def candidate_name(word, bit, registers):
    options = [word] if bit is None else [f"{word}[{bit}]"]
    if bit == 0:
        options.append(word)
    for option in options:
        if option in registers:
            return option
    return None


def main():
    parser = argparse.ArgumentParser(description="Registers that an equivalence run did not prove equal.")
    parser.add_argument("--report", required=True, help="the checker's JSON report")
    parser.add_argument("--reference", required=True, help="the reference that the run read")
    parser.add_argument("--netlist", required=True, help="the implementation that the run read")
    parser.add_argument("--out", required=True, help="the list, one register a line")
    args = parser.parse_args()

    try:
        try:
            report = json.loads(Path(args.report).read_text())
        except (OSError, ValueError) as error:
            raise ReportError(f"cannot read {args.report}: {error}")
        verdict = report.get("verdict")
        if verdict == "EQUIVALENT":
            raise ReportError("the run proves the designs equal, so the change is not in the reference")
        if verdict != "NOT-EQUIVALENT" or report.get("exit_code") != 1:
            raise ReportError(f"verdict {verdict} (exit {report.get('exit_code')}): {report.get('why', '')}")
        diagnosis = report.get("diagnosis")
        if not isinstance(diagnosis, dict) or not isinstance(diagnosis.get("failing"), list):
            raise ReportError("the report has no list of points that differ")
        if diagnosis.get("failing_found") != len(diagnosis["failing"]):
            raise ReportError(f"{diagnosis.get('failing_found')} points differ but "
                              f"{len(diagnosis['failing'])} are listed")
        registers = netlist_registers(args.netlist)

        # Points that differ
        changed = set()
        for point in diagnosis["failing"]:
            candidate = point.get("candidate", "")
            if ":" not in candidate:
                continue
            name = candidate.rsplit(":", 1)[0].split("$")[0]
            if name not in registers:
                raise ReportError(f"point {candidate} names no register of {args.netlist}")
            changed.add(name)
        found = len(changed)

        # Points left open because they read a register that the implementation lacks
        unpartnered = []
        for entry in diagnosis.get("unmatched", []):
            if entry.get("cause") == "no partner":
                if entry.get("design") != "golden":
                    raise ReportError(f"register {entry.get('register')} of the implementation has no partner")
                unpartnered.append(entry["register"])
            elif entry.get("cause") != "dead":
                raise ReportError(f"unmatched register {entry.get('register')}: {entry.get('cause')}")
        for word, bit in fan_out(args.reference, unpartnered):
            name = candidate_name(word, bit, registers)
            # A register that the change adds has no frozen counterpart and is copied anyway.
            if name:
                changed.add(name)
    except ReportError as error:
        print(f"equiv_changed: {error}", file=sys.stderr)
        return 1

    Path(args.out).write_text("".join(f"{name}\n" for name in sorted(changed)))
    print(f"{len(changed)} changed registers: {found} differ, {len(changed) - found} more read "
          f"{len(unpartnered)} new register(s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
