source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(FLOW_IN) 1
estimate_parasitics -placement

set out $::env(FLOW_OUT)
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
