set core_period 4000.0
set rx_period 4000.0
# the lanes carry no data while the chains shift, so they are timed from the mean arrival like the scan ports
set lanes_at_pin 0

# shift mode: every flip-flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# the reset synchronizers are bypassed, so the resets come straight from the ports
set_case_analysis 1 [get_ports test_mode]
# resets are held off while the chains shift
set_case_analysis 1 [get_ports rx_rst_n]
# resets are held off while the chains shift
set_case_analysis 1 [get_ports core_rst_n]

set constraints [file dirname [info script]]
if {[info exists ::env(CONSTRAINTS_DIR)]} {
  set constraints $::env(CONSTRAINTS_DIR)
}
source [file join $constraints ers_link_rx.sdc]
