# parasitics of the top at its clock tree stage, estimated as the flow's own clock tree stage does
source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(FLOW_IN)
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(FLOW_OUT)
