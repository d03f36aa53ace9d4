#!/usr/bin/env bash
# the landing checks: function at every level (bench, coverage and mutants, beside the flow), the flow at full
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

# function: lock, design, bench, coverage and mutants at every level, beside the flow, on the seven cores that
# its eight leave; the bank is tested where it stands, by the slice's testbench
function_checks="${FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}"
declare -A function_jobs=([ers_link_rx]="${LINK_FUNCTION_JOBS:-1}" [ers_bank]="${BANK_FUNCTION_JOBS:-2}"
                          [ers_slice]="${SLICE_FUNCTION_JOBS:-4}")
declare -A function_pids
for level in ers_link_rx ers_bank ers_slice; do
  signoff run "signoff/$level.toml" --only "$function_checks" -j "${function_jobs[$level]}" \
    --out "$out/signoff_${level}_function" > "$out/${level}_function.run.log" 2>&1 &
  function_pids[$level]=$!
done

# reference model
step model_tests python3 -m pytest -q model

# unit testbenches
step unit_benches scripts/unit_benches.sh

# flow at full size to GDS, blocks first, then router violations and slack that the open items don't list
for level in ers_link_rx ers_bank ers_slice; do
  step "${level}_flow" make "gds-$level" THREADS="$threads"
done
for level in ers_link_rx ers_bank ers_slice; do
  step "${level}_gate" python3 scripts/flow_gate.py --level "$level"
done

# early sign-off on the placed layouts
for level in ers_link_rx ers_bank ers_slice; do
  step "${level}_early" signoff run "signoff/$level.toml" --early "build/flow/$level/place.def" \
    --out "$out/signoff_${level}_early"
done

# floorplan and scan rules on the placed layouts
for level in ers_link_rx ers_bank ers_slice; do
  step "${level}_floorplan" make "check-floorplan-$level"
done

# the routed netlists against the RTL
for level in ers_link_rx ers_bank ers_slice; do
  step "${level}_equivalence" make "equivalence-$level"
done

for level in ers_link_rx ers_bank ers_slice; do
  step "${level}_function" wait_run "${function_pids[$level]}" "$out/${level}_function.run.log"
done

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
