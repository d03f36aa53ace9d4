#!/bin/sh
# builds the link receiver bench and runs it from random start states
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/link}/bench
seeds=${SEEDS:-10}
cd "$root"

verilator --binary --timing -j 2 -Wno-fatal --top-module ers_link_rx_tb --Mdir "$out" -o link_tb \
  tb/unit/link/ers_link_rx_tb.sv \
  rtl/ers_link_rx.sv rtl/ers_ddr_capture.sv rtl/ers_link_framer.sv rtl/ers_crc16.sv \
  rtl/ers_async_fifo.sv rtl/ers_event_sync.sv rtl/ers_link_reset.sv \
  rtl/lib/ers_sync_bit.sv rtl/lib/ers_sync_reset.sv rtl/lib/ers_clock_gate.sv \
  tb/models/ICGx1_ASAP7_75t_L.sv > "$out.log" 2>&1 || { cat "$out.log"; exit 1; }

failed=0
seed=1
while [ "$seed" -le "$seeds" ]; do
  if ! "$out/link_tb" +verilator+rand+reset+2 +verilator+seed+$seed +seed=$seed > "$out.seed$seed.log" 2>&1 ||
     ! grep -q "^LINK BENCH PASS" "$out.seed$seed.log"; then
    grep -E "MISS|BENCH" "$out.seed$seed.log" | head -20
    failed=$((failed + 1))
  fi
  seed=$((seed + 1))
done
echo "link seeds: $((seeds - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
