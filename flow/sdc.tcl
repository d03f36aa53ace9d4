source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage $::env(FLOW_IN) 1
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)
write_sdc -no_timestamp $::env(FLOW_OUT)
