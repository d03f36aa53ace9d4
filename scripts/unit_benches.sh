#!/usr/bin/env bash
# the unit testbenches of the register ring, the link receiver, the data path (8 and 4 banks) and the
# scheduler (8 and 4 banks); a bench passes only with exit status 0 and its pass line, and the script fails
# if any bench fails or does not build
set -uo pipefail
cd "$(dirname "$0")/.."

out="${UNIT_BUILD:-build/unit}"
mkdir -p "$out"
out="$(cd "$out" && pwd)"
failures=()

# $1 name, $2 pass line (extended regular expression), then the command
bench() {
  local name="$1" pattern="$2"
  shift 2
  if "$@" > "$out/$name.log" 2>&1 && grep -Eq "$pattern" "$out/$name.log"; then
    echo "unit $name: pass ($(grep -E "$pattern" "$out/$name.log" | tail -n 1))"
  else
    failures+=("$name")
    echo "unit $name: FAILED, see $out/$name.log"
    tail -n 10 "$out/$name.log"
  fi
}

bench ring '^ring seeds: [0-9]+ passed, 0 failed$' env BUILD_DIR="$out" sh tb/unit/ring/run.sh
bench link '^link seeds: [0-9]+ passed, 0 failed$' env BUILD_DIR="$out" sh tb/unit/link/run.sh
bench data8 '^BENCH PASS' env BANKS=8 OUT="$out/data" bash tb/unit/data/run.sh
bench data4 '^BENCH PASS' env BANKS=4 OUT="$out/data" bash tb/unit/data/run.sh
bench sched '^[0-9]+ passed, 0 failed$' env SCHED_BUILD="$out/sched" sh tb/unit/sched/run.sh

echo "unit benches: failed: ${failures[*]:-none}"
[ "${#failures[@]}" -eq 0 ]
