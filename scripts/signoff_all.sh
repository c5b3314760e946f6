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

# Run steps in the background, each with its own log, and collect them later
# with join_chain. Each step is a name, a colon and a command line.
chain_pid=
chain_start() {
  local chain=$1
  shift
  (
    passed=0
    failed=0
    failures=()
    for entry in "$@"; do
      step "${entry%%:*}" bash -c "${entry#*:}"
      [ $failed -eq 0 ] || break
    done
    printf '%s\n%s\n%s\n' "$passed" "$failed" "${failures[*]:-}" > "$out/$chain.chain"
  ) &
  chain_pid=$!
}

join_chain() {
  local chain=$1
  wait "$chain_pid"
  if [ ! -f "$out/$chain.chain" ]; then
    failed=$((failed + 1))
    failures+=("$chain")
    return
  fi
  local results
  mapfile -t results < "$out/$chain.chain"
  passed=$((passed + results[0]))
  failed=$((failed + results[1]))
  if [ -n "${results[2]}" ]; then
    failures+=(${results[2]})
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

# ECO-1 follows release 1.2 on its spare cells
eco1=$(make -s --no-print-directory print-eco1)

# Benches of the patched RTL on their own cores, beside the layouts
if [ "$eco1" = "1" ]; then
  step eco1-source make eco1-source
  stop_on_failure "applying ECO-1's patches"
  chain_start eco1-benches "eco1-sim:make eco1-sim" "eco1-locked:make eco1-locked" "eco1-unit:make eco1-unit" \
    "eco1-mutants:make eco1-mutants"
  bench_pid=$chain_pid
fi

# Top: layout with the partition's views, GDS, views and sign-off
step top-layout make psv_top-gds psv_top-views
stop_on_failure "the top's layout"

# The partition's ECO and its sign-off beside the top's sign-off, on four cores
# and without --record, which only the foreground runs write
if [ "$eco1" = "1" ]; then
  partition_args="${signoff_args//--record/} -j 4"
  chain_start eco1-partition "eco1-count:make eco1-count" "eco1-count-fails:make test-eco1-count" \
    "eco1-warp:make eco1-warp THREADS=4 CPUS=8-11" \
    "eco1-warp-signoff:signoff run signoff/psv_warp_eco1.toml --out build/signoff/psv_warp_eco1 $partition_args" \
    "eco1-warp-verdict:tail -n 1 $out/eco1-warp-signoff.log | grep -q '^SIGNOFF PASS'"
  partition_pid=$chain_pid
fi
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

# ECO-1: the top on the partition's ECO views, both sign-offs, and the own
# checks on the ECO's final databases and netlists
handoff_of=
if [ "$eco1" = "1" ]; then
  chain_pid=$partition_pid
  join_chain eco1-partition
  stop_on_failure "the partition's ECO"
  step eco1-top make eco1-top
  stop_on_failure "the top's ECO"
  step eco1-top-signoff signoff run signoff/psv_top_eco1.toml --out build/signoff/psv_top_eco1 $signoff_args
  step eco1-top-verdict verdict eco1-top-signoff
  stop_on_failure "the top's ECO sign-off"
  step eco1-masks-warp make eco1-masks-warp
  step eco1-masks-top make eco1-masks-top
  step eco1-paths-warp make eco1-paths-warp
  step eco1-paths-top make eco1-paths-top
  step eco1-scan-shift-warp make scan-shift SCAN_SHIFT_DB=build/psv_warp_eco1/final.odb SCAN_SHIFT_STAGE=eco1_final
  step eco1-scan-shift-top make scan-shift SCAN_SHIFT_DESIGN=psv_top SCAN_SHIFT_DB=build/psv_top_eco1/final.odb \
    SCAN_SHIFT_PART_DB=build/psv_warp_eco1/final.odb SCAN_SHIFT_STAGE=eco1_final
  step eco1-x-after-reset make x-after-reset-netlist X_NETLIST_TOP=build/psv_top_eco1/final.v X_NETLIST_WARP=build/psv_warp_eco1/final.v
  step eco1-x-after-reset-fails make test-x-after-reset-netlist X_NETLIST_TOP=build/psv_top_eco1/final.v \
    X_NETLIST_WARP=build/psv_warp_eco1/final.v
  step eco1-targets make eco1-targets
  step eco1-slvt make eco1-slvt
  chain_pid=$bench_pid
  join_chain eco1-benches
  handoff_of=eco1
fi

# Hand-off views of the signed-off databases, ECO-1's where it was made
if [ $release -eq 1 ]; then
  stop_on_failure "the own checks, before the hand-off"
  step handoff-copy make handoff-copy HANDOFF_OF=$handoff_of
  stop_on_failure "copying the views"
  step handoff-sdc make handoff-sdc HANDOFF_OF=$handoff_of
  stop_on_failure "the hand-off constraints"
  step handoff-sdc-fails make test-handoff-sdc HANDOFF_OF=$handoff_of
  step handoff-tables make handoff-tables HANDOFF_OF=$handoff_of
  stop_on_failure "the hand-off tables"
  step handoff-manifest make handoff-manifest HANDOFF_OF=$handoff_of
fi

echo "signoff: failed steps: ${failures[*]:-none}"
echo "signoff: $passed passed, $failed failed"
[ $failed -eq 0 ]
