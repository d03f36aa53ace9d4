#!/bin/sh
# builds the register ring bench and runs it from random start states
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/link}/ring_bench
seeds=${SEEDS:-4}
cd "$root"

verilator --binary --timing -j 2 -Wno-fatal --top-module ers_ring_tb --Mdir "$out" -o ring_tb \
  rtl/ers_pkg.sv rtl/ers_ring.sv rtl/ers_ring_node.sv rtl/ers_ring_cfg.sv rtl/ers_ring_cnt.sv \
  rtl/ers_counters.sv rtl/ers_handshake.sv rtl/lib/ers_sync_bit.sv rtl/lib/ers_sync_reset.sv \
  rtl/lib/ers_clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.sv \
  tb/unit/ring/ers_ring_tb.sv > "$out.log" 2>&1 || { cat "$out.log"; exit 1; }

failed=0
seed=1
while [ "$seed" -le "$seeds" ]; do
  if ! "$out/ring_tb" +verilator+rand+reset+2 +verilator+seed+$seed +seed=$seed > "$out.seed$seed.log" 2>&1 ||
     ! grep -q "^RING BENCH PASS" "$out.seed$seed.log"; then
    grep -E "MISS|BENCH" "$out.seed$seed.log" | head -20
    failed=$((failed + 1))
  fi
  seed=$((seed + 1))
done
echo "ring seeds: $((seeds - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
