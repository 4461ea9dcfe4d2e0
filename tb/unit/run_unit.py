#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
UNIT = ROOT / "tb" / "unit"


def sources():
    rtl = [ROOT / line.strip() for line in (ROOT / "rtl" / "files.f").read_text().splitlines() if line.strip()]
    models = sorted((ROOT / "tb" / "macros").glob("*.sv")) + sorted((ROOT / "tb" / "cells").glob("*.sv"))
    return models + rtl


def run(test, seed, jobs, out, timeout):
    build = out / test
    build.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               f"-I{ROOT / 'rtl'}", "--top-module", test, "--Mdir", str(build / "obj"),
               "-j", str(jobs), "-o", test]
    command += [str(path) for path in sources()] + [str(UNIT / f"{test}.sv")]
    built = subprocess.run(command, cwd=build, capture_output=True, text=True)
    (build / "build.log").write_text(built.stdout + built.stderr)
    if built.returncode != 0:
        print(f"{test}: FAIL (build, see {build / 'build.log'})")
        return False
    try:
        ran = subprocess.run([str(build / "obj" / test), f"+verilator+seed+{seed}"], cwd=build,
                             capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        (build / "run.log").write_text(f"stopped after {timeout} s\n")
        print(f"{test}: FAIL (no end after {timeout} s, see {build / 'run.log'})")
        return False
    (build / "run.log").write_text(ran.stdout + ran.stderr)
    for line in ran.stdout.splitlines():
        if not line.startswith("- "):
            print(f"  {line}")

    # A bench that stops without reaching its $finish has not run to the end of its checks.
    errored = "%Error" in ran.stdout + ran.stderr
    finished = re.search(r"^- .*: Verilog \$finish$", ran.stdout, re.M)
    if ran.returncode != 0 or errored or not finished:
        reason = f"exit {ran.returncode}" if ran.returncode != 0 else "%Error" if errored else "no $finish"
        print(f"{test}: FAIL ({reason}, see {build / 'run.log'})")
        return False
    print(f"{test}: PASS")
    return True


def main():
    parser = argparse.ArgumentParser(description="Build and run unit testbenches with Verilator.")
    parser.add_argument("tests", nargs="*", help="testbench names such as tb_matcher (default: all)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "unit", help="build folder")
    parser.add_argument("--timeout", type=int, default=300, help="seconds that one run may take")
    args = parser.parse_args()

    known = sorted(path.stem for path in UNIT.glob("tb_*.sv"))
    unknown = [test for test in args.tests if test not in known]
    if unknown:
        print(f"no such unit bench: {' '.join(unknown)}")
        return 1
    tests = args.tests or known
    results = [run(test, args.seed, args.jobs, args.out.resolve(), args.timeout) for test in tests]
    print(f"{results.count(True)} of {len(results)} unit benches passed")
    return 0 if results and all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
