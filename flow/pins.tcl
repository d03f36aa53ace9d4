source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(FLOW_IN)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# ports by name, a bus in the order of its bits; * stands for every signal port that no group names
proc ports_matching {pattern} {
  set found {}
  if {$pattern eq "*"} {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $::named} {
        lappend found $bterm
      }
    }
    return $found
  }
  if {[regexp {^(.*)\[\*\]$} $pattern -> bus]} {
    regsub -all {[][\\.*+?(){}^$|]} $bus {\\&} literal
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[regexp "^$literal\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
        lappend found [list $bit $bterm]
      }
    }
    set found [lsort -integer -index 0 $found]
    return [lmap entry $found {lindex $entry 1}]
  }
  set bterm [[ord::get_db_block] findBTerm $pattern]
  if {$bterm eq "NULL"} {
    error "pins: no port $pattern"
  }
  return [list $bterm]
}

proc edge_location {edge position} {
  switch $edge {
    west  { return [list $::die_x0 $position] }
    east  { return [list $::die_x1 $position] }
    south { return [list $position $::die_y0] }
    north { return [list $position $::die_y1] }
  }
}

proc along {edge fraction} {
  if {$edge in {west east}} {
    return [expr {$::die_y0 + $fraction * ($::die_y1 - $::die_y0)}]
  }
  return [expr {$::die_x0 + $fraction * ($::die_x1 - $::die_x0)}]
}

# y of the block pin on the same net, for a port that faces a hard block
proc facing_position {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isBlock]} {
      set box [$iterm getBBox]
      return [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    }
  }
  error "pins: [$bterm getName] reaches no hard block"
}

# a block by its instance path, whose brackets the database escapes
proc block_named {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "pins: no instance $name"
}

# ports that a group names by pattern, so that * leaves them out
set named {}
foreach group $pin_groups {
  foreach pattern [lindex $group 4] {
    if {$pattern ne "*"} {
      lappend named {*}[lmap bterm [ports_matching $pattern] {$bterm getName}]
    }
  }
}

# a group with two layers takes them in turn, pin by pin
foreach group $pin_groups {
  lassign $group edge layers mode where patterns
  set bterms {}
  foreach pattern $patterns {
    lappend bterms {*}[ports_matching $pattern]
  }
  set count [llength $bterms]
  set index 0
  foreach bterm $bterms {
    switch $mode {
      even {
        lassign $where from to
        set fraction [expr {$count == 1 ? $from : $from + ($to - $from) * $index / double($count - 1)}]
        set position [along $edge $fraction]
      }
      facing {
        set position [facing_position $bterm]
      }
      between {
        # evenly across the gap between two blocks, half a micron clear of each
        set west [expr {[[[block_named [lindex $where 0]] getBBox] xMax] / double($dbu) + 0.5}]
        set east [expr {[[[block_named [lindex $where 1]] getBBox] xMin] / double($dbu) - 0.5}]
        set position [expr {$west + ($east - $west) * ($index + 0.5) / $count}]
      }
      below {
        set inst [$block findInst $where]
        set box [$inst getBBox]
        set position [expr {[$box yMin] / double($dbu) - $pin_gap_offset - $index * 0.48}]
      }
    }
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_pin -pin_name [$bterm getName] -layer $layer \
      -location [edge_location $edge $position] -force_to_die_boundary
    incr index
  }
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getSigType] ni {POWER GROUND}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: no place for [join $unplaced { }]"
}

save_stage $::env(FLOW_OUT)
