#!/bin/sh
# builds the slice's testbench with the release probe and runs the close-pair runs on each timebase pattern
cd "$(dirname "$0")/../.."
out=${PROBE_BUILD:-build/probe_pair}
mkdir -p "$out"
python3 tb/probe/pair_cells.py --out "$out/tests/cases" > "$out/cases.log" || exit 1
files=$(python3 -c "import json; d = json.load(open('designs/ers_slice.json')); print(' '.join(d['files'] + d['bench']['files']))")
verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --top-module ers_slice_tb -Itb/models -Itb -Irtl -Irtl/lib -Mdir "$out/obj" -o bench \
  $files tb/probe/ers_release_probe.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
cd "$out"
for run in third:1 third:2 jitter:1 jitter:2 random:1 random:2 real:1; do
  pattern=${run%:*}
  seed=${run#*:}
  ./obj/bench +test=pair_$pattern +lone_pattern=$pattern +lone_seed=$seed > pair_${pattern}_$seed.log 2>&1
  grep "LONE conn 5 " pair_${pattern}_$seed.log | awk -v run="$pattern seed $seed" \
    '{count[$11]++} END {for (l in count) printf "%s: older cell latency %s cycles, %d pairs\n", run, l, count[l]}' | sort
  grep "LONE conn 9 " pair_${pattern}_$seed.log | awk -v run="$pattern seed $seed" \
    '{count[$11]++} END {for (l in count) printf "%s: younger cell latency %s cycles, %d pairs\n", run, l, count[l]}' | sort
done
