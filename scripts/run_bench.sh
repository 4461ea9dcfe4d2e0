#!/usr/bin/env bash
# Usage: scripts/run_bench.sh [-r RTL_LIST] [-b BENCH_LIST] [-d DESIGN] [-p PERIOD] [-o OUT] [-s zeros|ones|random] [-j JOBS] [TEST ...]
set -euo pipefail
cd "$(dirname "$0")/.."

RTL_LIST=rtl/files.f
BENCH_LIST=tb/files.f
DESIGN=design.json
PERIOD=1.25
OUT=
START=zeros
JOBS=4
while getopts "r:b:d:p:o:s:j:" option; do
  case "$option" in
    r) RTL_LIST=$OPTARG ;;
    b) BENCH_LIST=$OPTARG ;;
    d) DESIGN=$OPTARG ;;
    p) PERIOD=$OPTARG ;;
    o) OUT=$OPTARG ;;
    s) START=$OPTARG ;;
    j) JOBS=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))

# Every run that the design file lists, unless some are named.
TESTS=("$@")
if [ ${#TESTS[@]} -eq 0 ]; then
  mapfile -t TESTS < <(python3 -c 'import json; print("\n".join(a.split("=", 1)[1] for a in json.load(open("'"$DESIGN"'"))["bench"]["plusargs"]))')
fi

BUILD=${OUT:-build/bench/verilator-$START}
mkdir -p "$BUILD"

# BUILD
X_OPTIONS=()
RUN_OPTIONS=()
case "$START" in
  zeros) ;;
  ones)
    X_OPTIONS=(--x-initial unique --x-assign unique)
    RUN_OPTIONS=(+verilator+rand+reset+1) ;;
  random)
    X_OPTIONS=(--x-initial unique --x-assign unique)
    RUN_OPTIONS=(+verilator+rand+reset+2 +verilator+seed+$RANDOM) ;;
  *) echo "unknown start state $START"; exit 2 ;;
esac
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
  "${X_OPTIONS[@]}" --top-module appledore_nto_tb -Mdir "$BUILD/obj" -j "$JOBS" \
  -f "$RTL_LIST" -f "$BENCH_LIST" > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; exit 1; }

# RUNS
failed=0
total_start=$(date +%s.%N)
for test in "${TESTS[@]}"; do
  start=$(date +%s.%N)
  "$BUILD/obj/Vappledore_nto_tb" +test="$test" "${RUN_OPTIONS[@]}" +period_ns="$PERIOD" > "$BUILD/$test.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$BUILD/$test.log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$BUILD/$test.log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-12s %s %6.2f s  %s\n' "$test" "$verdict" "$seconds" "$(grep -m1 'BENCH SUMMARY' "$BUILD/$test.log" | cut -d' ' -f4- || true)"
  grep '^FIGURE' "$BUILD/$test.log" | sed 's/^/             /' || true
done
printf 'total %.2f s, %d of %d runs failed\n' "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failed" "${#TESTS[@]}"
[ "$failed" -eq 0 ]
