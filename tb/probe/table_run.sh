#!/bin/sh
# builds the slice's testbench from SRC (default this tree) and runs the table probes' cases of table_cases.py
cd "$(dirname "$0")/../.."
root=$(pwd)
src=${SRC:-$root}
out=${PROBE_BUILD:-build/probe_table}
mkdir -p "$out"
out=$(cd "$out" && pwd)
python3 tb/probe/table_cases.py --out "$out" > "$out/cases.log" || exit 1
files=$(cd "$src" && python3 -c "import json; d = json.load(open('designs/ers_slice.json')); print(' '.join(d['files'] + d['bench']['files']))")
(cd "$src" && verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --top-module ers_slice_tb -Itb/models -Itb -Irtl -Irtl/lib -Mdir "$out/obj" -o bench $files \
  "$root/tb/probe/ers_table_probe.sv") > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }
cd "$out"
for test in $(sed -n 's/:.*//p' cases.log); do
  ./obj/bench +test=$test > $test.log 2>&1
  echo "$test: $(grep -E '^BENCH' $test.log)"
  grep -E '^PROBE|frame_error' $test.log
done
