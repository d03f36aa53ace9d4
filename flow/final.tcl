source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage $::env(FLOW_IN) 1
set extract_options {}
hook final_setup

set stem [file rootname $::env(FLOW_OUT)]
filler_placement $fill_masters
global_connect
check_placement -verbose

# the database and DEF are written before extraction, which drops the router's patches
save_stage $::env(FLOW_OUT)
write_def $stem.def
write_verilog $stem.v
write_sdc $stem.sdc

extract_parasitics {*}$extract_options -ext_model_file $::platform/rcx_patterns.rules
write_spef $stem.spef
read_spef $stem.spef
report_clock_skew
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
