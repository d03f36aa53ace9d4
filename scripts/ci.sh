#!/usr/bin/env bash
# the landing checks: function at both levels (bench, coverage and mutants, beside the flow), the flow at full
# size to GDS, router violations and slack of the routed levels, early sign-off on the placed layouts, the
# floorplan rules and the equivalence of the routed netlists with the RTL; each step is reported and the
# script fails if any step fails
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== $name: $*"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED"
  fi
  tail -n 25 "$out/$name.log"
}

# a background run's status and log
wait_run() {
  local status=0
  wait "$1" || status=$?
  cat "$2"
  return "$status"
}

# function: lock, design, bench, coverage and mutants at both levels, beside the flow, on the seven cores that its eight leave
function_checks="${FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}"
signoff run signoff/ers_link_rx.toml --only "$function_checks" -j "${LINK_FUNCTION_JOBS:-2}" --out "$out/signoff_link_function" \
  > "$out/link_function.run.log" 2>&1 &
link_function_pid=$!
signoff run signoff/ers_slice.toml --only "$function_checks" -j "${SLICE_FUNCTION_JOBS:-5}" --out "$out/signoff_slice_function" \
  > "$out/slice_function.run.log" 2>&1 &
slice_function_pid=$!

# reference model
step model_tests python3 -m pytest -q model

# unit testbenches
step unit_benches scripts/unit_benches.sh

# flow at full size to GDS, then router violations and slack that the open items don't list
step link_flow make gds-ers_link_rx THREADS="$threads"
step slice_flow make gds-ers_slice THREADS="$threads"
step link_gate python3 scripts/flow_gate.py --level ers_link_rx
step slice_gate python3 scripts/flow_gate.py --level ers_slice

# early sign-off on the placed layouts
step link_early signoff run signoff/ers_link_rx.toml --early build/flow/ers_link_rx/place.def --out "$out/signoff_link_early"
step slice_early signoff run signoff/ers_slice.toml --early build/flow/ers_slice/place.def --out "$out/signoff_slice_early"

# floorplan and scan rules on the placed layouts
step link_floorplan make check-floorplan-ers_link_rx
step slice_floorplan make check-floorplan-ers_slice

# the routed netlists against the RTL
step link_equivalence make equivalence-ers_link_rx
step slice_equivalence make equivalence-ers_slice

step link_function wait_run "$link_function_pid" "$out/link_function.run.log"
step slice_function wait_run "$slice_function_pid" "$out/slice_function.run.log"

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
