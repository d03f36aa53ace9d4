#!/usr/bin/env bash
# the landing checks: function at every level (bench, coverage and mutants, beside the flow), the flow at full
# size to GDS, router violations and slack of the routed levels, early sign-off on the placed layouts, the
# floorplan rules and the equivalence of each level's last netlist with the RTL; each step is reported and the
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

# function: lock, design, bench, coverage and mutants at every level, beside the flow; the bank and the receiver are
# tested where they stand, in the slice's testbench
function_checks="${FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}"
function_pids=()
for level in ers_link_rx ers_bank ers_slice; do
  case "$level" in
    ers_link_rx) jobs="${LINK_FUNCTION_JOBS:-1}" ;;
    ers_bank) jobs="${BANK_FUNCTION_JOBS:-3}" ;;
    *) jobs="${SLICE_FUNCTION_JOBS:-4}" ;;
  esac
  signoff run "signoff/$level.toml" --only "$function_checks" -j "$jobs" --out "$out/signoff_${level}_function" \
    > "$out/${level}_function.run.log" 2>&1 &
  function_pids+=("$level:$!")
done

# reference model
step model_tests python3 -m pytest -q model

# unit testbenches
step unit_benches scripts/unit_benches.sh

# the blocks to GDS, then the top as far as it goes: until the top first routes, CI takes it through global
# routing, its detailed routing is a listed open item (flow:ers_slice:route in signoff/pending) and the checks
# run on its last stage
for level in ers_link_rx ers_bank; do
  step "${level}_flow" make "gds-$level" THREADS="$threads"
  step "${level}_gate" python3 scripts/flow_gate.py --level "$level"
done
step ers_slice_flow make "grt-ers_slice" THREADS="$threads"
step ers_slice_gate python3 scripts/flow_gate.py --level ers_slice

# early sign-off on the placed layouts
for level in ers_link_rx ers_bank ers_slice; do
  step "${level}_early" signoff run "signoff/$level.toml" --early "build/flow/$level/place.def" --out "$out/signoff_${level}_early"
done

# floorplan and scan rules on the placed layouts
for level in ers_link_rx ers_bank ers_slice; do
  step "${level}_floorplan" make "check-floorplan-$level"
done

# the last netlist of each level's flow against the RTL
for level in ers_link_rx ers_bank; do
  step "${level}_equivalence" make "equivalence-$level"
done
top_netlist=
for stage in final eco route grt cts place; do
  if [ -f "build/flow/ers_slice/$stage.v" ]; then
    top_netlist="build/flow/ers_slice/$stage.v"
    break
  fi
done
step ers_slice_equivalence make equivalence-ers_slice ers_slice_NETLIST="$top_netlist"

for entry in "${function_pids[@]}"; do
  level="${entry%%:*}"
  step "${level}_function" wait_run "${entry#*:}" "$out/${level}_function.run.log"
done

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
