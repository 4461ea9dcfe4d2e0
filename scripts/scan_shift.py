#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 12
CLOCKS = ("clk", "ring_clk")
CELL_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
KIT_FILES = ["AO", "INVBUF", "OA", "SIMPLE"]
OWN_MODELS = ["tests/scan/SDFHx1_ASAP7_75t_R.sv", "tb/cells/ICGx1_ASAP7_75t_R.sv",
              "tb/cells/DFFASRHQNx1_ASAP7_75t_R.sv"]
MACRO_DIR = ROOT / "tb" / "macros"
BENCH = ROOT / "tests" / "scan" / "scan_shift_tb.sv"
SETTINGS = ROOT / "flow" / "settings.tcl"


class ScanError(Exception):
    pass


# NETLIST
def parse_netlist(path):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    instances = {}
    assigns = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "input", "output", "wire", "endmodule")):
            continue
        if statement.startswith("assign"):
            target, source = statement[len("assign"):].split("=", 1)
            assigns[normal(target)] = normal(source)
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        cell, name, body = match.groups()
        pins = {pin: normal(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)?[^()]*?)\s*\)", body, re.S)}
        instances[name] = (cell, pins)
    return instances, assigns


def normal(net):
    return net.strip().replace(" [", "[")


def drivers_of(instances, assigns):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, cell, pin)
    for target, source in assigns.items():
        drivers[target] = (f"assign {target}", "assign", source)
    return drivers


def base_of(cell):
    match = CELL_SUFFIX.match(cell)
    return match.group(1) if match else cell


def ring_chain(settings):
    match = re.search(r"^\s*set\s+scan_ring_chain\s+(\d+)", Path(settings).read_text(), re.M)
    if not match:
        raise ScanError(f"no scan_ring_chain in {settings}")
    return int(match.group(1))


# CHAIN TRACE
# Walk back from each scan output through buffers, inverters and scan flops to its scan input.
def trace_chain(index, instances, drivers):
    net = f"scan_out[{index}]"
    flops = []
    inversions = 0
    visited = set()
    while True:
        if net == f"scan_in[{index}]":
            return flops, inversions
        if re.fullmatch(r"scan_in\[\d+\]", net):
            raise ScanError(f"reaches {net}")
        if net not in drivers:
            raise ScanError(f"net {net} has no driver")
        name, cell, pin = drivers[net]
        if name in visited:
            raise ScanError(f"loops at {name}")
        visited.add(name)
        if cell == "assign":
            net = pin
            continue
        pins = instances[name][1]
        base = base_of(cell)
        if base.startswith("SDFH"):
            flops.append(name)
            inversions += 1
            net = pins.get("SI", "")
        elif base.startswith(("INV", "CKINV")):
            inversions += 1
            net = pins.get("A", "")
        elif base.startswith(("BUF", "HB")):
            net = pins.get("A", "")
        else:
            raise ScanError(f"{name} ({cell}) lies on the chain")


# CELL MODELS
def module_texts(path):
    text = Path(path).read_text()
    return {match.group(1): match.group(0)
            for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule\b", text, re.S | re.M)}


def renamed(text, old, new):
    return re.sub(rf"\b{old}\b", new, text, count=1)


def write_models(cells, out):
    kit = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7" / "verilog" / "stdcell"
    kit_modules = {}
    for group in KIT_FILES:
        files = sorted(kit.glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if not files:
            raise ScanError(f"no {group} cell models under {kit}")
        kit_modules.update(module_texts(files[0]))
    own_modules = {}
    for model in OWN_MODELS:
        own_modules.update(module_texts(ROOT / model))

    # The kit models only its regular-Vt cells, and the own models only one drive strength, so every
    # other variant gets a renamed copy of the same function.
    texts = []
    missing = []
    for cell in sorted(cells):
        base = base_of(cell)
        regular = f"{base}_ASAP7_75t_R"
        single = f"{re.sub(r'x[0-9p]+(DC)?$', 'x1', base)}_ASAP7_75t_R"
        if regular in own_modules:
            texts.append(renamed(own_modules[regular], regular, cell))
        elif single in own_modules:
            texts.append(renamed(own_modules[single], single, cell))
        elif regular in kit_modules:
            texts.append(renamed(kit_modules[regular], regular, cell))
        elif (MACRO_DIR / f"{cell}.sv").exists():
            continue
        else:
            missing.append(cell)
    if missing:
        raise ScanError("no model for " + ", ".join(missing))
    (out / "cells.v").write_text("`timescale 1ns/1ps\n\n" + "\n\n".join(texts) + "\n")


# SIMULATION
def simulate(netlist, cells, depth, out, jobs):
    write_models(cells, out)
    macros = sorted(str(MACRO_DIR / f"{cell}.sv") for cell in cells if (MACRO_DIR / f"{cell}.sv").exists())
    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-MULTIDRIVEN", "-Wno-SPECIFYIGN", "--top-module", "scan_shift_tb",
             "-Mdir", str(out / "obj"), "-j", str(jobs), "-O1", str(out / "cells.v"), *macros,
             str(netlist), str(BENCH)]
    with open(out / "build.log", "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise ScanError(f"simulation build failed, see {out / 'build.log'}")
    with open(out / "run.log", "w") as log:
        run = subprocess.run([str(out / "obj" / "Vscan_shift_tb"), f"+depth={depth}"], stdout=log,
                             stderr=subprocess.STDOUT)
    text = (out / "run.log").read_text()
    if run.returncode != 0 or "SCAN DONE" not in text:
        raise ScanError(f"simulation did not finish, see {out / 'run.log'}")
    results = {}
    for clock, index, length, inverted in re.findall(r"SCAN (\w+) CHAIN (\d+) LENGTH (\d+) INVERTED (\d)", text):
        results[clock, int(index)] = ("shifted", int(length), int(inverted))
    for clock, index, moved in re.findall(r"SCAN (\w+) CHAIN (\d+) NONE MOVED (\d)", text):
        results[clock, int(index)] = ("moved" if moved == "1" else "still", None, None)
    missing = [f"{clock} {index}" for clock in CLOCKS for index in range(CHAINS) if (clock, index) not in results]
    if missing:
        raise ScanError("no result for chain " + ", ".join(missing))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/place/place.v")
    parser.add_argument("--out", default="build/scan_sim")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--settings", default=str(SETTINGS))
    args = parser.parse_args()

    netlist = Path(args.netlist).resolve()
    out = Path(args.out).resolve()
    if not netlist.is_file():
        print(f"scan shift: FAIL, no netlist at {args.netlist}")
        return 1
    out.mkdir(parents=True, exist_ok=True)
    try:
        ring = ring_chain(args.settings)
    except (OSError, ScanError) as error:
        print(f"scan shift: FAIL, {error}")
        return 1

    instances, assigns = parse_netlist(netlist)
    drivers = drivers_of(instances, assigns)
    scan_flops = {name for name, (cell, _) in instances.items() if base_of(cell).startswith("SDFH")}

    # STRUCTURE
    traced = {}
    problems = {}
    on_chains = {}
    for index in range(CHAINS):
        try:
            flops, inversions = trace_chain(index, instances, drivers)
        except ScanError as error:
            problems[index] = str(error)
            continue
        traced[index] = (len(flops), inversions % 2)
        for flop in flops:
            on_chains[flop] = on_chains.get(flop, 0) + 1
    orphans = sorted(scan_flops - set(on_chains))
    repeated = sorted(flop for flop, count in on_chains.items() if count > 1)

    # SHIFT
    depth = max([length for length, _ in traced.values()] + [len(scan_flops) // CHAINS]) + 8
    cells = {cell for cell, _ in instances.values()}
    try:
        simulated = simulate(netlist, cells, depth, out, args.jobs)
    except ScanError as error:
        print(f"scan shift: FAIL, {error}")
        return 1

    # REPORT
    # Each chain must pass the pattern in the turn of its own clock and stay still in the other.
    failed = False
    print(f"{'chain':>5}  {'clock':>8}  {'traced':>6}  {'shifted':>7}  {'inversions':>10}  {'other turn':>10}  result")
    for index in range(CHAINS):
        own = CLOCKS[1] if index == ring else CLOCKS[0]
        other = CLOCKS[0] if index == ring else CLOCKS[1]
        length, parity = traced.get(index, (None, None))
        state, shifted, inverted = simulated[own, index]
        rest = simulated[other, index][0]
        if index in problems:
            verdict = f"FAIL, trace {problems[index]}"
        elif state != "shifted":
            verdict = f"FAIL, pattern never seen at scan_out in the {own} turn"
        elif (shifted, inverted) != (length, parity):
            verdict = "FAIL, shift differs from the trace"
        elif rest != "still":
            verdict = f"FAIL, scan_out changes in the {other} turn"
        else:
            verdict = "PASS"
        failed |= verdict != "PASS"
        shown = "odd" if inverted == 1 else "even" if inverted == 0 else "-"
        print(f"{index:>5}  {own:>8}  {length if length is not None else '-':>6}  "
              f"{shifted if shifted is not None else '-':>7}  {shown:>10}  {rest:>10}  {verdict}")
    print(f"{len(scan_flops)} scan flops, {len(on_chains)} on chains, {len(orphans)} on none, {len(repeated)} on two")
    if orphans or repeated:
        failed = True
        for flop in (orphans + repeated)[:5]:
            print(f"  not on exactly one chain: {flop}")
    print("scan shift: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
