source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(FLOW_IN) 1
hook place_setup

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set die_x0 [expr {[[$block getDieArea] xMin] / double($dbu)}]

proc ports_named {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] [$bterm getName]]} {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}

proc pin_y {bterm} {
  set box [$bterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# the row piece that holds x nearest a height
proc row_at {x y} {
  set best {}
  set at_x [expr {round($x * $::dbu)}]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$at_x < [$box xMin] || $at_x >= [$box xMax]} {
      continue
    }
    set distance [expr {abs([$box yMin] / double($::dbu) - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "place: no row holds x = $x"
  }
  return $best
}

# the first site at or east of x on a row that no fixed cell covers
proc free_site {row x width} {
  set box [$row getBBox]
  set step [[$row getSite] getWidth]
  set site [expr {[$box xMin] + int(ceil((round($x * $::dbu) - [$box xMin]) / double($step))) * $step}]
  set size [expr {round($width * $::dbu)}]
  set fixed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set other [$inst getBBox]
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED} && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]
        && [$other xMax] > [$box xMin] && [$other xMin] < [$box xMin] + 200 * $step} {
      lappend fixed [list [$other xMin] [$other xMax]]
    }
  }
  while {$site + $size <= [$box xMax]} {
    set clear 1
    foreach span $fixed {
      if {[lindex $span 0] < $site + $size && [lindex $span 1] > $site} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return [expr {$site / double($::dbu)}]
    }
    incr site $step
  }
  error "place: no free site on [$row getName] from x = $x"
}

proc at {inst x y} {
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

# first placement orders the scan chains
global_placement -density $place_density
source $::env(FLOW_DIR)/scan_stitch.tcl

# port buffers, none in front of the capture flops
set held {}
foreach bterm [ports_named $unbuffered_inputs] {
  set net [$bterm getNet]
  $net setDoNotTouch 1
  lappend held $net
}
buffer_ports -inputs -outputs
foreach net $held {
  $net setDoNotTouch 0
}

set_placement_padding -global -left 0 -right 0
global_placement -incremental -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
repair_design

# capture flops at their pins, rising edge first
proc fixed_cells {} {
  set cells {}
  # each lane's port buffer first, then its two flops
  foreach bterm [ports_named $::capture_ports] {
    set y [expr {[pin_y $bterm] - 0.135}]
    set x [expr {$::core_x0 + 0.3}]
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        at $inst $x $y
        lappend cells $inst
        set x [expr {$x + [[$inst getMaster] getWidth] / double($::dbu) + 0.2}]
        set net [[$inst getFirstOutput] getNet]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^SDF([HL])} [[$inst getMaster] getName] -> edge]} {
        at $inst [expr {$edge eq "H" ? $x : $x + 1.6}] $y
        lappend cells $inst
      }
    }
  }

  # the top's port buffers midway between a lane's pin and its receiver
  foreach bterm [ports_named $::facing_ports] {
    set y [pin_y $bterm]
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      foreach load [[[$inst getFirstOutput] getNet] getITerms] {
        if {[[$load getInst] isBlock]} {
          set x [expr {([[$load getBBox] xMin] / double($::dbu) + $::die_x0) / 2.0}]
          set width [expr {[[$inst getMaster] getWidth] / double($::dbu)}]
          # on a site of the nearest row and held there, so that legalizing the cells that the placer put
          # into the strip moves them and not the lane's buffer
          set row [row_at [expr {$x - $width / 2.0}] [expr {$y - 0.135}]]
          set site [free_site $row [expr {$x - $width / 2.0}] $width]
          $inst setOrient [$row getOrient]
          at $inst $site [expr {[lindex [$row getOrigin] 1] / double($::dbu)}]
          $inst setPlacementStatus FIRM
          lappend cells $inst
        }
      }
    }
  }
  return $cells
}
set placed_by_hand [fixed_cells]
puts "place: [llength $placed_by_hand] cells placed at their pins"
detailed_placement
foreach inst $placed_by_hand {
  $inst setPlacementStatus FIRM
}

if {$repair_setup} {
  estimate_parasitics -placement
  repair_timing -setup
  detailed_placement
}
check_placement -verbose

save_stage $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
write_verilog [file rootname $::env(FLOW_OUT)].v
source $::env(FLOW_DIR)/report.tcl
