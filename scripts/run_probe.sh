#!/usr/bin/env bash
# Usage: scripts/run_probe.sh RTL_SOURCES BENCH_SOURCES OUT [PERIOD ...]
set -euo pipefail
cd "$(dirname "$0")/.."

sources=$1
bench=$2
out=$3
shift 3
periods=("$@")
[ ${#periods[@]} -gt 0 ] || periods=(1.25 1.111 1.0)

# The two runs that the grade missed, and revision B's own two where the bench has them.
tests=(latency,late_mixed qp_state,late_disable)
[ -f "$bench/tb/nto_bench_revb.svh" ] && tests+=(stalls,revb_builder ring,revb_ring_time)

mkdir -p "$out"
sed "s|^|$sources/|" "$sources/rtl/files.f" > "$out/rtl.f"
sed -e "s|^+incdir+|+incdir+$bench/|" -e "/^+/!s|^|$bench/|" "$bench/tb/files.f" > "$out/tb.f"

# BUILDS
# The plain build and the coverage build, as sign-off makes them, with the two probes bound in.
for build in plain coverage; do
  options=()
  [ "$build" = coverage ] && options=(--coverage)
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY "${options[@]}" \
    --top-module appledore_nto_tb -Mdir "$out/$build" -j 4 -f "$out/rtl.f" -f "$out/tb.f" \
    tests/probe/nto_ring_probe.sv tests/probe/nto_intake_probe.sv > "$out/$build.log" 2>&1 \
    || { tail -20 "$out/$build.log"; exit 1; }
done

# RUNS
for build in plain coverage; do
  for period in "${periods[@]}"; do
    for test in "${tests[@]}"; do
      log="$out/$build-$period-$test.log"
      "$out/$build/Vappledore_nto_tb" +test="$test" +period_ns="$period" +verilator+coverage+file+"$out/coverage.dat" \
        > "$log" 2>&1 || true
      last=$(grep -v '^PROBE\|^INTAKE\|^- ' "$log" | tail -1)
      echo "== $build $period $test: $last"
      if [ "$test" = latency,late_mixed ]; then
        grep 'FIGURE mixed_capsules' "$log"
        python3 scripts/intake_backlog.py "$log"
      elif [ "$test" = qp_state,late_disable ] && [ "$build" = plain ]; then
        python3 scripts/access_split.py "$log" --period-ns "$period"
      else
        grep 'BENCH NOTE revb\|BENCH FAIL' "$log" | head -6 || true
      fi
    done
  done
done
