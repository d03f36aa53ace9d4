set core_period 666.67

# the layout leaves scan_en and test_mode free, so that its hold repair also covers the shift paths;
# the sign-off modes fix both by case analysis

set constraints [file dirname [info script]]
if {[info exists ::env(CONSTRAINTS_DIR)]} {
  set constraints $::env(CONSTRAINTS_DIR)
}
source [file join $constraints ers_bank_ports.sdc]
source [file join $constraints ers_bank.sdc]
