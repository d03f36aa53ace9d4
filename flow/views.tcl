source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage $::env(FLOW_IN) 1
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

# the integrator drives the ports with its own cells, so the views count none
set_drive 0 [all_inputs]

set out $::env(FLOW_OUT)
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
