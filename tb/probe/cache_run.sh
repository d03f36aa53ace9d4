#!/bin/sh
# builds the slice's testbench with the cache probe and runs the probe cases of tb/probe/cache_cases.py
cd "$(dirname "$0")/../.."
out=${PROBE_BUILD:-build/cache_probe}
mkdir -p "$out/tests/cases"
python3 tb/probe/cache_cases.py "$out/tests/cases" || exit 1
files=$(python3 -c "import json; d = json.load(open('designs/ers_slice.json')); print(' '.join(d['files'] + d['bench']['files']))")
verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --top-module ers_slice_tb -Itb/models -Itb -Irtl -Irtl/lib -Mdir "$out/obj" -o bench \
  $files tb/probe/ers_cache_probe.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
for test in enable_sweep backlog backlog_pairs; do
  (cd "$out" && ./obj/bench +test=$test > $test.log 2>&1)
done
