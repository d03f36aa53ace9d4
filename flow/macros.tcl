source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(FLOW_IN)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc put {inst x y orient} {
  set x [format %.3f $x]
  set y [format %.3f $y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: %-52s %-16s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

# a level without macros passes through
if {[llength $macro_masters] || [llength $hard_blocks]} {
  # bank field against the east edge: twelve columns in back-to-back pairs, with channels
  set data_width 16.72
  set data_height 84.0
  set pair_width [expr {2 * $data_width}]
  set field_width [expr {6 * $pair_width + 5 * $bank_channel}]
  set field_x0 [expr {$core_x1 - $east_channel - $field_width}]
  # M4 pins stay on track with a y on the 0.048 grid, and M3 to M7 with a pair on 0.576 in x
  set field_y0 [snap [expr {$core_y0 + ($core_y1 - $core_y0 - 3 * $data_height) / 2.0}] 0.048]

  proc column_x {column} {
    set pair [expr {$column / 2}]
    set origin [snap [expr {$::field_x0 + $pair * ($::pair_width + $::bank_channel)}] 0.576]
    return [expr {$origin + ($column % 2) * $::data_width}]
  }

  # pins west in even columns, east in odd ones
  proc column_orient {column} {
    return [expr {$column % 2 ? "MY" : "R0"}]
  }

  set placed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    # the database escapes the brackets of flattened names
    set name [string map {\\ {}} [$inst getName]]
    if {$master eq "fakeram_256x128" && [regexp $data_macro_regex $name -> bank slice]} {
      # slices 0 to 2 have a row each; slice 3 shares the east columns of rows 0 and 1
      if {$slice < 3} {
        set column $bank
        set row $slice
      } else {
        set column [expr {8 + $bank % 4}]
        set row [expr {$bank / 4}]
      }
      put $inst [column_x $column] [expr {$field_y0 + $row * $data_height}] [column_orient $column]
      incr placed
    } elseif {$master eq "fakeram_256x64" && [regexp $desc_macro_regex $name -> bank]} {
      set column [expr {8 + $bank / 2}]
      set y [expr {$field_y0 + 2 * $data_height + ($bank % 2) * $data_height / 2}]
      put $inst [column_x $column] $y [column_orient $column]
      incr placed
    } elseif {$master eq "fakeram_256x64" && [regexp $table_macro_regex $name -> table]} {
      # connection table as one back-to-back pair in the middle of the height
      set x [expr {[snap [expr {$core_x0 + $table_x_offset}] 0.576] + ($table % 2) * $data_width}]
      set y [expr {[snap [expr {($core_y0 + $core_y1 - $data_height) / 2.0}] 0.048] + ($table / 2) * $data_height / 2}]
      put $inst $x $y [column_orient $table]
      incr placed
    } elseif {[$inst isBlock] && [regexp $link_block_regex $name -> link]} {
      # receivers stacked from the north, each in its quarter of the height
      set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
      set quarter [expr {($core_y1 - $core_y0) / 4.0}]
      set y [expr {$core_y1 - ($link + 0.5) * $quarter - $height / 2}]
      # M6 and M7 of the block stay on track too
      put $inst [snap [expr {$core_x0 + $link_inset}] 0.576] [snap $y 0.192] R0
      incr placed
    }
  }

  set expected 0
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      incr expected
    }
  }
  if {$placed != $expected} {
    error "macros: placed $placed of $expected macros"
  }
}

save_stage $::env(FLOW_OUT)
