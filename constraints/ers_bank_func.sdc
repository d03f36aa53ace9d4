set core_period 666.67

# scan is off in functional operation
set_case_analysis 0 [get_ports scan_en]
# clock gates and resets are in functional use
set_case_analysis 0 [get_ports test_mode]

set constraints [file dirname [info script]]
if {[info exists ::env(CONSTRAINTS_DIR)]} {
  set constraints $::env(CONSTRAINTS_DIR)
}
source [file join $constraints ers_bank_ports.sdc]
source [file join $constraints ers_bank.sdc]
