source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage $::env(FLOW_IN) 1
hook eco_setup

# the last setup and hold misses, repaired on extracted wires and routed again in place
set extraction [list -ext_model_file $::platform/rcx_patterns.rules]
lassign [split $signal_layers -] bottom_layer top_layer
set routing [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
repair_routed_timing -rounds $eco_rounds -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
  -extract_args $extraction -route_args $routing

save_stage $::env(FLOW_OUT)
extract_parasitics {*}$extraction -for_timing
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
