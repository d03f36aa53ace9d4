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

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

proc put {inst x y orient} {
  set x [format %.3f $x]
  set y [format %.3f $y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: %-52s %-16s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

# a stack of memories turned on their side below the logic strip, pin edges toward it, each on the M5 tracks
# and on one lattice of rails, to which pdn aligns the M7 straps
if {[info exists stack_macros]} {
  set found {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $desc_macro_regex $name]} {
      dict set found desc $inst
    } elseif {[regexp $data_macro_regex $name -> slice]} {
      dict set found payload$slice $inst
    } else {
      error "macros: no place for $name"
    }
  }
  # from the far edge, flush with it, so that no short rows lie beyond the stack
  set y $core_y0
  foreach key [lreverse $stack_macros] {
    set inst [dict get $found $key]
    lassign [size_of $inst] width height
    set long [expr {max($width, $height)}]
    set short [expr {min($width, $height)}]
    set x [snap [expr {($core_x0 + $core_x1 - $long) / 2}] $pdn_rail_pitch]
    # the pins, 24 nm squares along the top edge, on an M4 track
    set top [expr {ceil(($y + $short - 0.024) / 0.048 - 1e-6) * 0.048 + 0.024}]
    put $inst $x [expr {$top - $short}] $stack_orient
    set y [expr {$top + $macro_gap}]
  }
  if {[dict size $found] != [llength $stack_macros]} {
    error "macros: [dict size $found] memories for a stack of [llength $stack_macros]"
  }
} else {
  # blocks and memories by query: receivers and banks by instance path, the table by master and index
  set links {}
  set banks {}
  set tables {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    set master [[$inst getMaster] getName]
    # the database escapes the brackets of flattened names
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $link_block_regex $name -> link]} {
      dict set links $link $inst
    } elseif {[regexp $bank_block_regex $name -> bank]} {
      dict set banks $bank $inst
    } elseif {$master eq "fakeram_256x64" && [regexp $table_macro_regex $name -> table]} {
      dict set tables $table $inst
    } else {
      error "macros: no place for $name ($master)"
    }
  }
  set placed 0

  # receivers stacked from the north, each in its quarter of the height
  dict for {link inst} $links {
    lassign [size_of $inst] width height
    set quarter [expr {($core_y1 - $core_y0) / 4.0}]
    set y [expr {$core_y1 - ($link + 0.5) * $quarter - $height / 2}]
    # M6 and M7 of the block stay on track too
    put $inst [snap [expr {$core_x0 + $link_inset}] 0.576] [snap $y 0.192] R0
    set links_x1 [expr {$core_x0 + $link_inset + $width}]
    incr placed
  }

  # bank field against the east channel: column c holds bank c in the south row, as drawn with its pins
  # to the north, and bank c + 4 in the north row, mirrored so that its pins face south; the clock
  # channel runs between two columns; blocks go on the 0.576-um lattice, where the tracks of their vertical pin
  # layers (M3, M5 and M7) meet the top's
  if {[dict size $banks]} {
    lassign [size_of [dict get $banks 0]] bank_width bank_height
    set columns [expr {[dict size $banks] / 2}]
    set field_width [expr {$columns * $bank_width + $clock_channel_width}]
    set field_x0 [snap [expr {$core_x1 - $east_channel - $field_width}] 0.576]
    proc column_x {column} {
      set x [expr {$::field_x0 + $column * $::bank_width}]
      if {$column > $::clock_channel_after} {
        set x [expr {$x + $::clock_channel_width}]
      }
      return [snap $x 0.576]
    }
    dict for {bank inst} $banks {
      set column [expr {$bank % $columns}]
      if {$bank < $columns} {
        put $inst [column_x $column] $core_y0 R0
      } else {
        put $inst [column_x $column] [expr {$core_y1 - $bank_height}] MX
      }
      incr placed
    }
    set spine [expr {$core_y1 - $core_y0 - 2 * $bank_height}]
    puts [format "macros: bank field %.2f to %.2f um, spine %.2f um high" \
      $field_x0 [expr {$field_x0 + $field_width}] $spine]
  }

  # connection table as one back-to-back pair in the middle of the height, its channel's width west of the
  # bank field, which leaves the assembly column between it and the receivers
  if {[dict size $tables]} {
    lassign [size_of [dict get $tables 0]] table_width table_height
    set table_x0 [snap [expr {$field_x0 - $table_channel - 2 * $table_width}] 0.576]
    if {$table_x0 < $links_x1 + $assembly_width} {
      error [format "macros: the assembly column is %.2f um wide, and needs %.2f" \
        [expr {$table_x0 - $links_x1}] $assembly_width]
    }
    set table_y0 [snap [expr {($core_y0 + $core_y1 - $macro_gap) / 2.0 - $table_height}] 0.048]
    dict for {table inst} $tables {
      put $inst [expr {$table_x0 + ($table % 2) * $table_width}] \
        [expr {$table_y0 + ($table / 2) * ($table_height + $macro_gap)}] [expr {$table % 2 ? "MY" : "R0"}]
      incr placed
    }
    puts [format "macros: assembly column %.2f um wide" [expr {$table_x0 - $links_x1}]]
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
