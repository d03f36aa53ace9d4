source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage $::env(FLOW_IN) 1
hook grt_setup

set stem [file rootname $::env(FLOW_OUT)]
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set congestion [expr {[info exists allow_congestion] && $allow_congestion ? {-allow_congestion} : {}}]
global_route {*}$congestion -congestion_report_file $stem.congestion.rpt -verbose

# timing on the global routes, repaired where the routes are kept up to date
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $stem.congestion_incremental.rpt
check_placement -verbose

save_stage $::env(FLOW_OUT)
write_guides $stem.guide
write_verilog $stem.v
estimate_parasitics -global_routing
report_clock_skew
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
