source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(FLOW_IN)

# size the core from the netlist
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set fixed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set fixed_area [expr {$fixed_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# taps count as cells, one every tap_distance along each row
set tap [[ord::get_db] findMaster $tap_master]
set tap_share [expr {double([$tap getWidth]) / $dbu / $tap_distance}]
set needed [expr {($cell_area * $area_growth + $fixed_area) / ($target_utilization - $tap_share)}]
if {[info exists core_height]} {
  set height $core_height
} else {
  set height [expr {max(sqrt($needed / $aspect_ratio), $least_core_height)}]
}

# whole row pairs; the small offset keeps an exact multiple from rounding up a step
proc pairs {length} {
  return [expr {ceil($length / 2.16 - 1e-6) * 2.16}]
}
set height [pairs $height]
set width [pairs [expr {$needed / $height}]]
if {[info exists aspect_ratio]} {
  set width [expr {max($width, [pairs [expr {$height * $aspect_ratio}]])}]
}

# a frozen outline wins over the estimate
if {[info exists core_outline]} {
  lassign $core_outline width height
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, taps %.2f%%, core %.2f x %.2f um" \
  $cell_area $fixed_area [expr {100 * $tap_share}] $width $height]

set m $die_margin
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 2 * $m}] [expr {$height + 2 * $m}]] \
  -core_area [list $m $m [expr {$width + $m}] [expr {$height + $m}]]
source $platform/openRoad/make_tracks.tcl

save_stage $::env(FLOW_OUT)
