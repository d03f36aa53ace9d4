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
  # macros by query: master, then bank, slice or index from the instance path
  set payload {}
  set descriptors {}
  set tables {}
  set links {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    set master [[$inst getMaster] getName]
    # the database escapes the brackets of flattened names
    set name [string map {\\ {}} [$inst getName]]
    if {$master eq "fakeram_256x128" && [regexp $data_macro_regex $name -> bank slice]} {
      dict set payload $bank $slice $inst
    } elseif {$master eq "fakeram_256x64" && [regexp $desc_macro_regex $name -> bank]} {
      dict set descriptors $bank $inst
    } elseif {$master eq "fakeram_256x64" && [regexp $table_macro_regex $name -> table]} {
      dict set tables $table $inst
    } elseif {[regexp $link_block_regex $name -> link]} {
      dict set links $link $inst
    } else {
      error "macros: no place for $name ($master)"
    }
  }
  set banks [dict size $payload]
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

  if {$banks} {
    # bank field against the east edge: slice s of bank b in column (s % groups) * banks + b,
    # macro row s / groups, so each macro row of a group holds one slice across all banks
    lassign [size_of [dict get $payload 0 0]] data_width data_height
    set slices [dict size [dict get $payload 0]]
    set groups [expr {$slices / $payload_rows}]
    set columns [expr {$groups * $banks}]
    set pair_width [expr {2 * $data_width}]
    set field_width [expr {$columns * $data_width + ($columns / 2 - 1) * $bank_channel}]
    set field_x0 [expr {$core_x1 - $east_channel - $field_width}]
    set desc_height 0.0
    if {[dict size $descriptors]} {
      lassign [size_of [dict get $descriptors 0]] desc_width desc_height
    }
    # flush with the south edge, so that no row under the field is too short for taps;
    # M4 pins stay on track with a y on the 0.048 grid
    set field_y0 [snap $core_y0 0.048]

    # the descriptor row lies between the lower and upper payload rows, in the middle of the height
    # beside the scheduler; the east group keeps the same rows and leaves that strip to logic
    set desc_y [expr {$field_y0 + ($payload_rows / 2) * ($data_height + $macro_gap)}]
    proc row_y {row} {
      set y [expr {$::field_y0 + $row * ($::data_height + $::macro_gap)}]
      if {$row >= $::payload_rows / 2} {
        set y [expr {$y + $::desc_height + $::macro_gap}]
      }
      return $y
    }

    proc column_x {column} {
      set pair [expr {$column / 2}]
      set origin [snap [expr {$::field_x0 + $pair * ($::pair_width + $::bank_channel)}] 0.576]
      return [expr {$origin + ($column % 2) * $::data_width}]
    }

    # pins west in even columns, east in odd ones: back-to-back pairs
    proc column_orient {column} {
      return [expr {$column % 2 ? "MY" : "R0"}]
    }

    dict for {bank by_slice} $payload {
      dict for {slice inst} $by_slice {
        set column [expr {($slice % $groups) * $banks + $bank}]
        set row [expr {$slice / $groups}]
        put $inst [column_x $column] [row_y $row] [column_orient $column]
        incr placed
      }
    }

    # each descriptor macro in its bank's column of the west group, pins on the same channel
    dict for {bank inst} $descriptors {
      put $inst [column_x $bank] $desc_y [column_orient $bank]
      incr placed
    }

    # connection table as one back-to-back pair, two macros a column, in the middle of the height
    # at the west end of the control region, so that the scheduler, cache and classifier
    # lie together between it and the bank field
    if {[dict size $tables]} {
      lassign [size_of [dict get $tables 0]] table_width table_height
      set table_x0 [snap [expr {$links_x1 + $table_channel}] 0.576]
      set table_y0 [snap [expr {($core_y0 + $core_y1 - $macro_gap) / 2.0 - $table_height}] 0.048]
      dict for {table inst} $tables {
        put $inst [expr {$table_x0 + ($table % 2) * $table_width}] \
          [expr {$table_y0 + ($table / 2) * ($table_height + $macro_gap)}] [column_orient $table]
        incr placed
      }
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
