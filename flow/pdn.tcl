source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(FLOW_IN)

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps over the core
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach strap $pdn_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
foreach connect $pdn_connects {
  lassign $connect lower upper cut_pitch
  if {[llength $cut_pitch]} {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper]
  }
}

# memories take the M5 straps on their M4 rails, blocks the top's M8 on their M7 pins
foreach {masters lower upper} $pdn_block_connects {
  define_pdn_grid -name $lower$upper -macro -cells $masters -voltage_domains CORE \
    -halo [lrepeat 4 $macro_halo]
  add_pdn_connect -grid $lower$upper -layers [list $lower $upper]
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $::env(FLOW_OUT)
