source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage $::env(FLOW_IN) 1
hook route_setup

set stem [file rootname $::env(FLOW_OUT)]
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set congestion [expr {[info exists allow_congestion] && $allow_congestion ? {-allow_congestion} : {}}]
global_route {*}$congestion -verbose
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $stem.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

save_stage $::env(FLOW_OUT)
