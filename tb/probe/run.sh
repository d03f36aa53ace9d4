#!/bin/sh
# builds the slice's testbench with the scheduler probe and reports the rescue and refill latencies of every run
cd "$(dirname "$0")/../.."
out=${PROBE_BUILD:-build/probe}
mkdir -p "$out"
files=$(python3 -c "import json; d = json.load(open('designs/ers_slice.json')); print(' '.join(d['files'] + d['bench']['files']))")
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --top-module ers_slice_tb -Itb/models -Itb -Irtl -Irtl/lib -Mdir "$out/obj" -o bench \
  $files tb/probe/ers_sched_probe.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
for test in workload burst duplicates late macro overrun span reconfig reset_link reset_core errors; do
  "$out/obj/bench" +test=$test > "$out/$test.log" 2>&1
done
"$out/obj/bench" +test=reset_all +verilator+rand+reset+2 +verilator+seed+7 > "$out/reset_all.log" 2>&1
python3 tb/probe/sched_latency.py "$out"/*.log
