#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one step, keep its log and count it
step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  echo "ci: $name started"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 25 "$log" | sed 's/^/  | /'
  fi
}

# Run signoff and require its verdict
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log.verdict" 2>&1
  local status=$?
  cat "$log.verdict"
  if [ $status -ne 0 ]; then
    return $status
  fi
  tail -n 1 "$log.verdict" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

# Function: lock, design, testbench, coverage and mutants on the top, which tests the partition where it stands
step function-top signoff_step "$out/function-top" signoff/psv_top.toml --only lock,design,bench,coverage,mutants --out "$out/signoff/function-top"
step function-warp signoff_step "$out/function-warp" signoff/psv_warp.toml --only lock,design --out "$out/signoff/function-warp"

# Flow: library set, synthesis and placement of the partition, then its floorplan check
step library make lib
step synth-warp make synth-psv_warp
step place-warp make psv_warp-place
step floorplan-warp make psv_warp-check-floorplan
step floorplan-check-fails make test-check-floorplan
step slvt-count make test-count-slvt
step slvt-place python3 scripts/count_slvt.py build/psv_warp/place.def build/psv_warp/place.v

# Own checks: every chain of the placed partition shifts, no control output is unknown after reset
step scan-shift-warp make scan-shift
step scan-shift-fails make test-scan-shift
step x-after-reset make x-after-reset
step x-after-reset-fails make test-x-after-reset

# ECO-1: the patched bench and the unit bench on the patched RTL, and the locked
# bench there, which must fail on the three items alone
step eco1-sim make eco1-sim
step eco1-unit make eco1-unit
step eco1-locked make eco1-locked

step latency make latency
step targets-fail make test-targets

# Equivalence of the placed, scan-stitched netlist with the RTL
step equivalence-warp make equivalence-psv_warp psv_warp_EQ_NETLIST=build/psv_warp/place.v psv_warp_EQ_STAGE=place

# Early sign-off of each level: the placed partition and the synthesized top
step synth-top make synth-psv_top
step early-warp signoff_step "$out/early-warp" signoff/psv_warp.toml --early build/psv_warp/place.def --out "$out/signoff/early-warp"
step early-top signoff_step "$out/early-top" signoff/psv_top.toml --early build/psv_top/synth/psv_top.v --out "$out/signoff/early-top"

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
