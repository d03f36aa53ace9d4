#!/bin/sh
# builds the slice's testbench with the release probe and runs the lone-cell runs on each timebase pattern
cd "$(dirname "$0")/../.."
out=${PROBE_BUILD:-build/probe_lone}
mkdir -p "$out"
python3 tb/probe/lone_cells.py --out "$out/tests/cases" > "$out/cases.log" || exit 1
files=$(python3 -c "import json; d = json.load(open('designs/ers_slice.json')); print(' '.join(d['files'] + d['bench']['files']))")
verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --top-module ers_slice_tb -Itb/models -Itb -Irtl -Irtl/lib -Mdir "$out/obj" -o bench \
  $files tb/probe/ers_release_probe.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
cd "$out"
for run in real:1 every:1 third:1 jitter:1 jitter:2 jitter:3 jitter:4; do
  pattern=${run%:*}
  seed=${run#*:}
  ./obj/bench +test=lone_$pattern +lone_pattern=$pattern +lone_seed=$seed > lone_${pattern}_$seed.log 2>&1
  grep "LONE SUMMARY" lone_${pattern}_$seed.log | sed "s/^/seed $seed: /"
done
