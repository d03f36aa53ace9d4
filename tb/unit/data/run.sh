#!/bin/bash
# builds and runs the data path unit bench under build/data/unit (or OUT); BANKS=4 runs it at four banks
set -e
cd "$(dirname "$0")/../../.."
banks=${BANKS:-8}
out=${OUT:-build/data/unit}/banks$banks
mkdir -p $out
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module ers_data_tb -GNUM_BANKS=$banks -Mdir $out \
  rtl/ers_pkg.sv tb/unit/data/ers_data_drive_pkg.sv rtl/lib/*.sv tb/models/*.sv tb/unit/data/ers_data_doubles.sv \
  rtl/ers_slice.sv rtl/ers_assembly.sv rtl/ers_classifier.sv rtl/ers_conn_table.sv rtl/ers_conn_cache.sv \
  rtl/ers_bank.sv rtl/ers_slot_states.sv rtl/ers_slot_copy.sv rtl/ers_rob_bank.sv rtl/ers_crossbar.sv rtl/ers_output.sv \
  rtl/ers_credit.sv rtl/ers_core_reset.sv tb/unit/data/ers_data_tb.sv > $out/build.log 2>&1 \
  || { tail -30 $out/build.log; exit 1; }
$out/Vers_data_tb "$@"
