set core_period 4000.0

# shift mode: every flip-flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# clock gates are held open while the chains shift
set_case_analysis 1 [get_ports test_mode]
# the top holds its synchronized reset off while the chains shift
set_case_analysis 0 [get_ports rst]

set constraints [file dirname [info script]]
if {[info exists ::env(CONSTRAINTS_DIR)]} {
  set constraints $::env(CONSTRAINTS_DIR)
}
source [file join $constraints ers_bank_ports.sdc]
source [file join $constraints ers_bank.sdc]
