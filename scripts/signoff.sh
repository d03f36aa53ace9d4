#!/usr/bin/env bash
# sign-off of the three levels from the routed layouts: the sign-off command on each level, then the
# project's own checks; every step runs and is reported, and the script fails if any step fails
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
out=build/signoff_steps
mkdir -p "$out"
failures=()

step() {
  local name="$1"
  shift
  echo "=== $name: $*"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "--- $name passed"
  else
    failures+=("$name")
    echo "--- $name FAILED"
  fi
  tail -n 15 "$out/$name.log"
}

# layouts, GDS and the bumps that feed the top's grid
step layout make gds-ers_link_rx gds-ers_bank gds-ers_slice THREADS="$threads"
step bumps make bumps

# the sign-off command, the blocks first, since the top's run reads their verdicts; the top at four
# jobs, at which its run of about 32 GB fits in memory beside the rest
# SIGNOFF_RECORD=1 writes the runs' figures to runs/signoff.csv in place of comparing them, after a change
# that moves them
record=()
[ -n "${SIGNOFF_RECORD:-}" ] && record=(--record)
step signoff_link signoff run signoff/ers_link_rx.toml -j "${SIGNOFF_LINK_JOBS:-8}" "${record[@]}"
step signoff_bank signoff run signoff/ers_bank.toml -j "${SIGNOFF_BANK_JOBS:-8}" "${record[@]}"
step signoff_slice signoff run signoff/ers_slice.toml -j "${SIGNOFF_SLICE_JOBS:-4}" "${record[@]}"

# the project's own checks, each level run even where another fails
levels=(ers_link_rx ers_bank ers_slice)
step scan_shift make -k "${levels[@]/#/scan-shift-}"
step xprop make -k "${levels[@]/#/xprop-}"
step sta_checks make sta-checks
step pin_order make pin-order
step equivalence make -k "${levels[@]/#/equivalence-}"

echo "signoff: failed steps: ${failures[*]:-none}"
[ "${#failures[@]}" -eq 0 ]
