source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage $::env(FLOW_IN) 1
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

set out $::env(FLOW_OUT)
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}

# the grid's shapes on one layer, wires and vias alike
proc grid_shapes {name} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        foreach shape [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}] {
          if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq $name} {
            lappend found [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
  }
  return $found
}

# the obstruction of one layer in the LEF, in place of the whole die that it first has
proc write_obstruction {lef name rects} {
  set dbu [[ord::get_db_block] getDefUnits]
  set text [read [set handle [open $lef]]]
  close $handle
  set lines {}
  foreach rect $rects {
    if {[lindex $rect 2] > [lindex $rect 0] && [lindex $rect 3] > [lindex $rect 1]} {
      lappend lines "     RECT  [join [lmap value $rect {format %.3f [expr {$value / double($dbu)}]}] { }] ;"
    }
  }
  set pattern "(\n    LAYER $name ;\n)(     RECT  \[^\n\]*\n)+"
  if {![regsub $pattern $text "\\1[join $lines \n]\n" text]} {
    error "abstract: no $name obstruction in $lef"
  }
  set handle [open $lef w]
  puts -nonewline $handle $text
  close $handle
}

# a layer that carries only the grid: its obstruction is the grid's shapes
if {$corner eq "SS" && [info exists grid_only_layers]} {
  foreach name $grid_only_layers {
    set rects [grid_shapes $name]
    write_obstruction $out/$level.lef $name $rects
    puts "abstract: $name free apart from [llength $rects] shapes of the grid"
  }
}

# a layer left free over the memories: its obstruction is the die less the free areas, and the grid's
# vias there; the parent level routes through the rest
if {$corner eq "SS" && [info exists keep_free_over_macros]} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  foreach name $keep_free_over_macros {
    set free {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $name} {
        lappend free [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set free [lsort -integer -index 1 $free]

    # the die less the free areas, band by band from the south
    set rects {}
    set y [$die yMin]
    foreach area $free {
      lassign $area x0 y0 x1 y1
      if {$y0 > $y} {
        lappend rects [list [$die xMin] $y [$die xMax] $y0]
      }
      lappend rects [list [$die xMin] $y0 $x0 $y1] [list $x1 $y0 [$die xMax] $y1]
      set y $y1
    }
    lappend rects [list [$die xMin] $y [$die xMax] [$die yMax]]

    # the grid's own shapes on the layer within the free areas
    set pads 0
    foreach xy [grid_shapes $name] {
      foreach area $free {
        lassign $area x0 y0 x1 y1
        if {[lindex $xy 2] > $x0 && [lindex $xy 0] < $x1 && [lindex $xy 3] > $y0 && [lindex $xy 1] < $y1} {
          lappend rects $xy
          incr pads
          break
        }
      }
    }
    write_obstruction $out/$level.lef $name $rects
    puts "abstract: $name free over [llength $free] areas, apart from $pads vias of the grid"
  }
}

write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
