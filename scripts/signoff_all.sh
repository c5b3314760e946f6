#!/usr/bin/env bash
# Rebuild every level to GDS and sign it off
set -uo pipefail
cd "$(dirname "$0")/.."

release=0
if [ "${1:-}" = "--release" ]; then
  release=1
fi

# SIGNOFF_ARGS passes options to each sign-off run, such as -j 8 or --record
signoff_args=${SIGNOFF_ARGS:-}

out=build/release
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
  echo "signoff: $name started, log in $log"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: $name FAILED in $((SECONDS - start)) s, last lines:"
    tail -n 30 "$log" | sed 's/^/  | /'
  fi
}

# Only SIGNOFF PASS counts
verdict() {
  tail -n 1 "$out/$1.log" | grep -q '^SIGNOFF PASS'
}

# Stop once a step has failed that the later ones build on
stop_on_failure() {
  if [ $failed -gt 0 ]; then
    echo "signoff: stopped after $1, failed steps: ${failures[*]}"
    echo "signoff: $passed passed, $failed failed"
    exit 1
  fi
}

# Partition: layout, views and sign-off
step warp-layout make psv_warp-views
step warp-signoff signoff run signoff/psv_warp.toml $signoff_args
step warp-verdict verdict warp-signoff
stop_on_failure "the partition"

# Top: layout with the partition's views, GDS, views and sign-off
step top-layout make psv_top-gds psv_top-views
step top-signoff signoff run signoff/psv_top.toml $signoff_args
step top-verdict verdict top-signoff
stop_on_failure "the top"

# Own checks on the final databases
step scan-shift-warp make scan-shift SCAN_SHIFT_DB=build/psv_warp/final.odb
step scan-shift-top make scan-shift SCAN_SHIFT_DESIGN=psv_top SCAN_SHIFT_DB=build/psv_top/final.odb SCAN_SHIFT_PART_DB=build/psv_warp/final.odb
step x-after-reset make x-after-reset
step flat-timing make flat-timing
step targets make targets
step floorplan-warp make psv_warp-check-floorplan
step floorplan-top make psv_top-check-floorplan
step hold-buffers-warp make hold-buffers HOLD_BUFFERS_DB=build/psv_warp/final.odb
step hold-buffers-top make hold-buffers HOLD_BUFFERS_DB=build/psv_top/final.odb
step slvt python3 scripts/count_slvt.py build/psv_warp/synth/psv_warp.v build/psv_warp/final.v build/psv_warp/final.def build/psv_warp/final.gds \
  build/psv_top/synth/psv_top.v build/psv_top/final.v build/psv_top/final.def build/psv_top/final.gds

# Spare cells of both levels, from release 1.2's base layers on
if [ "$(make -s --no-print-directory print-base-plan)" = "1p2" ]; then
  step spare-cells make spare-cells
  step spare-cells-fails make test-spare-cells
fi

# Hand-off views of the signed-off databases
if [ $release -eq 1 ]; then
  stop_on_failure "the own checks, before the hand-off"
  step handoff-copy make handoff-copy
  stop_on_failure "copying the views"
  step handoff-sdc make handoff-sdc
  stop_on_failure "the hand-off constraints"
  step handoff-sdc-fails make test-handoff-sdc
  step handoff-tables make handoff-tables
  stop_on_failure "the hand-off tables"
  step handoff-manifest make handoff-manifest
fi

echo "signoff: failed steps: ${failures[*]:-none}"
echo "signoff: $passed passed, $failed failed"
[ $failed -eq 0 ]
