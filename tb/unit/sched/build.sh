#!/bin/sh
# builds the scheduler's unit testbench for one bank count: build.sh BANKS OUTDIR
set -e
banks=${1:-8}
out=${2:-build/sched/obj$banks}
rtl="rtl/ers_pkg.sv rtl/ers_insert_rule.sv rtl/ers_wheel_bank.sv rtl/ers_age_matrix.sv rtl/ers_near_queue.sv rtl/ers_release_step.sv rtl/ers_slot_copy.sv rtl/ers_drain_hold.sv rtl/ers_sched.sv"
verilator --binary --timing --assert -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module ers_sched_tb -GNUM_BANKS=$banks -Mdir "$out" -o sim \
  tb/unit/sched/lint.vlt $rtl tb/unit/sched/ers_sched_banks.sv tb/unit/sched/ers_sched_tb.sv
