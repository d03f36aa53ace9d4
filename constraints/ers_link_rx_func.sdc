set core_period 666.67
set rx_period 1000.0
set lanes_at_pin 1

# scan is off in functional operation
set_case_analysis 0 [get_ports scan_en]
# the reset synchronizers are in use, not bypassed
set_case_analysis 0 [get_ports test_mode]

set constraints [file dirname [info script]]
if {[info exists ::env(CONSTRAINTS_DIR)]} {
  set constraints $::env(CONSTRAINTS_DIR)
}
source [file join $constraints ers_link_rx.sdc]
