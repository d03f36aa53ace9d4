source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(FLOW_IN)

if {![info exists macro_halo_x]} {
  set macro_halo_x $macro_halo
  set macro_halo_y $macro_halo
}
if {![info exists row_min_width]} {
  set row_min_width 0
}
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $row_min_width

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps over the core
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# straps over rails: the first VDD strap on the first VDD rail of a memory turned on its side, whose rails
# run upright on M4 at the rail pitch, VDD and VSS half a pitch apart
set block [ord::get_db_block]
set dbu [$block getDefUnits]
if {[info exists pdn_align_straps]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters} {
      set memory $inst
      break
    }
  }
  set rails {}
  foreach mpin [[[$memory getMaster] findMTerm VDD] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend rails [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
  set rail_x [expr {[[$memory getBBox] xMin] / double($dbu) + [tcl::mathfunc::min {*}$rails]}]
  set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
}
foreach strap $pdn_straps {
  lassign $strap layer width spacing pitch offset
  if {[info exists pdn_align_straps] && $layer eq $pdn_align_straps} {
    set offset [expr {fmod($rail_x - $core_x0 - $width / 2, $pitch)}]
    if {$offset < 0} {
      set offset [expr {$offset + $pitch}]
    }
    puts [format "pdn: %s straps from %.3f um, on the memories' rails" $layer $offset]
  }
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
    -halo [lrepeat 4 $macro_halo_y]
  if {[info exists pdn_block_narrow_layers]} {
    add_pdn_connect -grid $lower$upper -layers [list $lower $upper] -min_width_layers $pdn_block_narrow_layers
  } else {
    add_pdn_connect -grid $lower$upper -layers [list $lower $upper]
  }
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# layers left to the parent level over the memories, apart from the grid's own vias and a band along
# each pin edge, where the routes from the pins turn; over a memory as wide as the stack the band runs
# from one side of the die to the other, so that the parent's routes can pass
if {[info exists keep_free_over_macros]} {
  set band [expr {round($pin_band * $dbu)}]
  set die [$block getDieArea]
  set stack_x0 [$die xMax]
  set stack_x1 [$die xMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set stack_x0 [expr {min($stack_x0, [[$inst getBBox] xMin])}]
      set stack_x1 [expr {max($stack_x1, [[$inst getBBox] xMax])}]
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set edge [lindex [lsort -integer -index 0 [list [list [expr {$pin_y - $y0}] y0] [list [expr {$y1 - $pin_y}] y1] \
      [list [expr {$pin_x - $x0}] x0] [list [expr {$x1 - $pin_x}] x1]]] 0 1]
    switch $edge {
      y1 { set y1 [expr {$y1 - $band}] }
      y0 { set y0 [expr {$y0 + $band}] }
      x1 { set x1 [expr {$x1 - $band}] }
      x0 { set x0 [expr {$x0 + $band}] }
    }
    if {$edge in {y0 y1} && $x0 == $stack_x0 && $x1 == $stack_x1} {
      set x0 [$die xMin]
      set x1 [$die xMax]
    }
    foreach name $keep_free_over_macros {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] $x0 $y0 $x1 $y1
    }
  }
}

save_stage $::env(FLOW_OUT)
