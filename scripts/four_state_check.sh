#!/usr/bin/env bash
# Usage: scripts/four_state_check.sh [RTL_LIST] [OUTPUT_DIR] [BENCH_LIST]
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl/files.f}
out=${2:-build/sim/four_state}
bench=${3:-tb/files.f}
period=${SIM_PERIOD:-1.25}
failed=0

for test in latency core_reset; do
  make -s -f tools/sim.mk sim-four-state SIM_RTL="$rtl" SIM_BENCH="$bench" SIM_PERIOD="$period" SIM_TEST="$test" SIM_OUT="$out"
  status=$?
  log="$out/$test.log"
  last=$(grep -v '^- ' "$log" | tail -1)
  unknown=$(grep -c 'unknown after' "$log")
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ "$unknown" -eq 0 ]; then
    echo "four-state $test: PASS"
  else
    echo "four-state $test: FAIL (exit $status, $unknown unknown-output reports, last line: $last)"
    grep -m3 'unknown after\|BENCH FAIL' "$log"
    failed=1
  fi
done
exit $failed
