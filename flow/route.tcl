source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage $::env(FLOW_IN) 1
hook route_setup

set stem [file rootname $::env(FLOW_OUT)]
set_global_routing_layer_adjustment M2-M7 $layer_adjustment
global_route -verbose
detailed_route -output_drc $stem.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

save_stage $::env(FLOW_OUT)
