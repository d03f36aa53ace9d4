#!/bin/sh
# builds the slice's testbench from SRC (default this tree) with the macro probe and runs the restart runs of
# macro_cases.py, or those named, JOBS at a time
cd "$(dirname "$0")/../.."
root=$(pwd)
src=${SRC:-$root}
out=${PROBE_BUILD:-build/probe_macro}
mkdir -p "$out"
out=$(cd "$out" && pwd)
[ -d "$out/tests/cases" ] || python3 tb/probe/macro_cases.py --out "$out" > "$out/cases.log" || exit 1
files=$(cd "$src" && python3 -c "import json; d = json.load(open('designs/ers_slice.json')); print(' '.join(d['files'] + d['bench']['files']))")
(cd "$src" && verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --top-module ers_slice_tb -Itb/models -Itb -Irtl -Irtl/lib -Mdir "$out/obj" -o bench $files \
  $(grep -q WB_ENTRIES rtl/ers_pkg.sv && echo +define+PROBE_BUFFER) "$root/tb/probe/ers_macro_probe.sv") \
  > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }
cd "$out"
runs=${*:-$(ls tests/cases)}
# the hot macro is named in a mix run's name (mix_m2_...), and is macro 0 otherwise
echo $runs | tr ' ' '\n' | xargs -P "${JOBS:-1}" -I {} sh -c \
  'hot=$(echo {} | sed -n "s/^mix_m\([0-3]\)_.*/\1/p"); ./obj/bench +test={} +probe_macro=${hot:-0} > {}.log 2>&1'
for test in $runs; do
  echo "$test: $(grep -E '^BENCH (PASS|FAIL)' $test.log)"
  grep -E '^PROBE' $test.log
done
python3 "$root/tb/probe/macro_summary.py" $(for test in $runs; do echo $test.log; done)
