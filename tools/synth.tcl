# synthesis of one level, driven by the variables that tools/flow.mk exports

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_thread_count $::env(THREADS)

# the platform's bars, the flops without a scan twin, and cells for hold only
set_dont_use [concat \
  {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* ICG*} \
  $::env(SYNTH_DONT_USE)]

set list [open $::env(SYNTH_FILE_LIST)]
set sources [split [string trim [read $list]] "\n"]
close $list
set rtl_options [list -top $top -include [file dirname [lindex $sources 0]]]
foreach box $::env(SYNTH_BLACKBOX) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$sources

# registers pair by name with the RTL, for the register check of sign-off
set_register_policy keep
set_keep_registers
if {$::env(SYNTH_KEEP_UNITS)} {
  set_keep_hierarchy -all -across
}

# the constraints source the sign-off helper for port budgets at the mean clock arrival
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells_by_unit.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/$top.v
