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
    # a hardened block counts flat, as the cells and memories that its timing view gives as its area
    if {[$master getName] in $hard_blocks} {
      set area [get_property [lindex [get_lib_cells */[$master getName]] 0] area]
    }
    set fixed_area [expr {$fixed_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# taps count as cells, one every tap_distance along each row
set tap [[ord::get_db] findMaster $tap_master]
set tap_share [expr {double([$tap getWidth]) / $dbu / $tap_distance}]
set needed [expr {($cell_area * $area_growth + $fixed_area) / ($target_utilization - $tap_share)}]

# whole row pairs; the small offset keeps an exact multiple from rounding up a step
proc pairs {length} {
  return [expr {ceil($length / 2.16 - 1e-6) * 2.16}]
}

# rows of blocks across the height, with the least spine between them
if {[info exists block_rows]} {
  lassign $block_rows block_master rows least_spine
  set master [[ord::get_db] findMaster $block_master]
  set least_core_height [expr {max($least_core_height, $rows * [$master getHeight] / double($dbu) + $least_spine)}]
}

if {![info exists stack_macros]} {
  if {[info exists core_height]} {
    set height $core_height
  } else {
    set height [expr {max(sqrt($needed / $aspect_ratio), $least_core_height)}]
  }
  set height [pairs $height]
  set width [pairs [expr {$needed / $height}]]
  if {[info exists aspect_ratio]} {
    set width [expr {max($width, [pairs [expr {$height * $aspect_ratio}]])}]
  }
}

# a block around a stack of memories turned on their side: as wide as the stack, or as the pins need on the
# pin layers, and as tall as the stack and a strip of rows for the cells; the rows beside the first memory
# count too
if {[info exists stack_macros]} {
  set pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr pins
    }
  }
  set per_um 0.0
  foreach layer $pin_layers {
    set pitch [expr {double([[[ord::get_db_tech] findLayer $layer] getPitch]) / $dbu}]
    set per_um [expr {$per_um + 1.0 / ($pin_tracks * $pitch)}]
  }
  set stack_width 0.0
  set stack_height 0.0
  set first_width {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    # turned: the long side runs east to west
    set long [expr {max([$master getWidth], [$master getHeight]) / double($dbu)}]
    set short [expr {min([$master getWidth], [$master getHeight]) / double($dbu)}]
    set stack_width [expr {max($stack_width, $long)}]
    set stack_height [expr {$stack_height + $short + $macro_gap}]
    if {[regexp $desc_macro_regex [string map {\\ {}} [$inst getName]]]} {
      set first_width $long
      set first_height $short
    }
  }
  set width [expr {max($stack_width + 2 * $stack_margin, $pins / $per_um)}]
  # the die a whole number of 0.576 um, the pitch common to M3, M5 and M7, so that a parent placing blocks
  # side by side on that lattice keeps every block's pins on its own tracks
  set width [expr {ceil(($width + 2 * $die_margin) / 0.576 - 1e-6) * 0.576 - 2 * $die_margin}]
  set side [expr {($width - $stack_width) / 2}]
  set beside [expr {($width - $first_width - 2 * $side) * ($first_height + $macro_gap)}]
  set rows [expr {$cell_area * $area_growth / ($target_utilization - $tap_share)}]
  set strip [expr {max(($rows - $beside) / $width, 0.0)}]
  set height [pairs [expr {$stack_height + $strip}]]
  puts [format "floorplan: %d pins at %.1f a um, stack %.2f x %.2f um, strip %.2f um" \
    $pins $per_um $stack_width $stack_height $strip]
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
