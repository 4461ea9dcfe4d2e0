#!/usr/bin/env python3
import argparse
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
UNIT = ROOT / "tb" / "unit"


def sources():
    rtl = [ROOT / line.strip() for line in (ROOT / "rtl" / "files.f").read_text().splitlines() if line.strip()]
    models = sorted((ROOT / "tb" / "macros").glob("*.sv")) + sorted((ROOT / "tb" / "cells").glob("*.sv"))
    return models + rtl


def run(test, seed, jobs):
    build = ROOT / "build" / "unit" / test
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
    ran = subprocess.run([str(build / "obj" / test), f"+verilator+seed+{seed}"], cwd=build,
                         capture_output=True, text=True)
    (build / "run.log").write_text(ran.stdout + ran.stderr)
    for line in ran.stdout.splitlines():
        if not line.startswith("- "):
            print(f"  {line}")
    if ran.returncode != 0 or "%Error" in ran.stdout + ran.stderr:
        print(f"{test}: FAIL (see {build / 'run.log'})")
        return False
    print(f"{test}: PASS")
    return True


def main():
    parser = argparse.ArgumentParser(description="Build and run unit testbenches with Verilator.")
    parser.add_argument("tests", nargs="*", help="testbench names such as tb_matcher (default: all)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    tests = args.tests or sorted(path.stem for path in UNIT.glob("tb_*.sv"))
    results = [run(test, args.seed, args.jobs) for test in tests]
    return 0 if results and all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
