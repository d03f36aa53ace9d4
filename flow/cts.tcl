source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(FLOW_IN) 1
hook cts_setup

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# clock nets run on M5 and above, so the tree is estimated with M5's values rather than the platform's mean
set_wire_rc -clock -layer M5

proc is_register_clock {iterm} {
  return [expr {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"
    && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]}]
}

proc center {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# the memories' clock pins leave the tree builder, which would give them a tree of their own that runs
# early and floods their inputs with hold buffers; they join the nearest register leaf afterwards
set parked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend parked [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $parked] memory clock pins held back"

# a net that a port drives, straight or through its port buffer
proc from_port {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[$net getBTermCount] > 0} {
    return 1
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  set input [[[$driver getInst] findITerm A] getNet]
  return [expr {$input ne "NULL" && [$input getBTermCount] > 0}]
}

# the capture flops take a branch of their own: one buffer beside the clock pin, so that the clock
# reaches them about as soon as the lanes reach their data pins
set capture_buffers {}
foreach {clock_port buffer_cell} $capture_branches {
  set net [[$block findBTerm $clock_port] getNet]
  set loads [get_pins [lmap iterm [$net getITerms] {
    if {![is_register_clock $iterm]} continue
    if {![from_port [[[$iterm getInst] findITerm D] getNet]]} continue
    string map {[ \\[ ] \\]} [[$iterm getInst] getName]/CLK
  }]]
  set pin_box [[$block findBTerm $clock_port] getBBox]
  set x [expr {([$pin_box xMax] / double($dbu)) + 2.0}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $loads -location [list $x $y] \
    -buffer_name ${clock_port}_capture -net_name ${clock_port}_capture]
  lappend capture_buffers [get_name $buffer]
  puts "cts: [llength $loads] capture flops of $clock_port on [get_name $buffer]"
}
if {[llength $capture_buffers]} {
  detailed_placement
  foreach name $capture_buffers {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells $name]
    set_cts_config -skip_nets [[[$inst findITerm Y] getNet] getName]
  }
}

# clocks that a hardened block receives straight from its port, so that the block's own capture
# branch alone sets the delay that its lanes are matched to
foreach net $unbuffered_clocks {
  set_cts_config -skip_nets $net
}

# clock gates move to the middle of their registers, so that the tree below each gate is centred on its
# sinks; the placer leaves a gate beside its enable logic, in the west region up to 200 um from the
# registers that it clocks, and the tree below it then sets the latest arrival of the clock
if {[info exists gate_move_distance]} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [center $iterm] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} {
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [$inst getLocation] gate_x gate_y
    if {abs($x - $gate_x) + abs($y - $gate_y) > $gate_move_distance * $dbu} {
      $inst setLocation $x $y
      incr moved
    }
  }
  detailed_placement
  puts "cts: $moved clock gates moved to their registers"
}

# trees of LVT buffers, sinks clustered by count and span
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers \
  -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr none

# the tree builder takes a capture buffer for a sink of its port's tree: it is driven from the port again
foreach name $capture_buffers clock_port [dict keys $capture_branches] {
  set inst [$block findInst $name]
  set input [$inst findITerm A]
  $inst setDoNotTouch 0
  $input disconnect
  $input connect [[$block findBTerm $clock_port] getNet]
  $inst setDoNotTouch 1
}

# every memory takes a copy of the register leaf buffer that is nearest, within the tree of its own clock net
proc tree_nets {root} {
  set nets [list $root]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL" && $output ni $found && $output ni $nets} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}
set joined 0
set copies {}
foreach entry $parked {
  lassign $entry iterm root_name
  set root [$block findNet $root_name]
  lassign [center $iterm] x y
  set best {}
  set best_distance inf
  foreach net [tree_nets $root] {
    set leaf 0
    foreach load [$net getITerms] {
      if {[is_register_clock $load]} {
        set leaf 1
        break
      }
    }
    set driver [$net getFirstOutput]
    if {!$leaf || $driver eq "NULL"} {
      continue
    }
    lassign [center $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    $iterm connect $root
    incr joined
    continue
  }

  # a buffer of the leaf's own size beside it, so that the memory's pin adds no load to the leaf's registers
  set leaf [[$best getFirstOutput] getInst]
  set name [$leaf getName]_memory$joined
  set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [$leaf getLocation] leaf_x leaf_y
  $buffer setLocation $leaf_x $leaf_y
  $buffer setPlacementStatus PLACED
  lappend copies [list $iterm $buffer $best $root]
  incr joined
}
global_connect
detailed_placement
puts "cts: $joined memory clock pins on buffers beside register leaves"

# the trunk of the core clock: its first levels below the port on M6 and M7, double width and spacing
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
set level_nets [list [[$block findBTerm $trunk_clock] getNet]]
for {set level 0} {$level < $trunk_levels} {incr level} {
  set next {}
  foreach net $level_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_net_routing -layers M6-M7 [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend next [[$inst getFirstOutput] getNet]
      }
    }
  }
  puts "cts: trunk level $level, [llength $level_nets] nets"
  set level_nets $next
}

# arrival of the clock's rising edge at a pin, in ps
proc arrival {pin side} {
  set worst {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[string match "*$::trunk_clock ^*" [$path tag]]} {
        set time [expr {[$path arrival] * 1e12}]
        if {$worst eq {} || ($side eq "max" ? $time > $worst : $time < $worst)} {
          set worst $time
        }
      }
    }
    $paths finish
  }
  return $worst
}
proc sta_pin {iterm} {
  return [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
}

# a memory whose clock pin lies far from the rows, as the bank's stacked payload memories do, is reached
# late through its long wire; its buffer is sized, or fed from the tree level above its leaf, so that the
# memory is clocked with the registers of that leaf
if {[info exists memory_feed_levels] && [llength $copies]} {
  estimate_parasitics -placement
  foreach copy $copies {
    lassign $copy iterm buffer leaf_net root
    set target -inf
    foreach load [$leaf_net getITerms] {
      if {[is_register_clock $load]} {
        set target [expr {max($target, [arrival [sta_pin $load] max])}]
      }
    }

    # feeds: the leaf's input and the levels above it, within the memory's own clock
    set input [$buffer findITerm A]
    set feeds [list [$input getNet]]
    set tree [tree_nets $root]
    while {[llength $feeds] <= $memory_feed_levels} {
      set driver [[lindex $feeds end] getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set above [[[$driver getInst] findITerm A] getNet]
      if {$above eq "NULL" || $above ni $tree} {
        break
      }
      lappend feeds $above
    }

    set pin [sta_pin $iterm]
    set best {}
    foreach feed $feeds {
      $input disconnect
      $input connect $feed
      foreach cell $clock_buffers {
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        set time [arrival $pin max]
        if {$best eq {} || abs($time - $target) < abs([lindex $best 2] - $target)} {
          set best [list $feed $cell $time]
        }
      }
    }
    lassign $best feed cell time
    $input disconnect
    $input connect $feed
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    puts [format "cts: %s at %.1f ps for %.1f, %s %d levels above its leaf" [get_full_name $pin] $time $target \
      $cell [lsearch $feeds $feed]]
  }
  estimate_parasitics -placement
}

# with a skew limit that the banks' own spread leaves room for, the tree builder no longer holds the bank
# pins back, so each bank pin is delayed until the bank's latest sink, by its timing view, comes a margin
# before the latest arrival at the top's registers, memories and receivers; arrivals are the slow corner's
# late ones less the late derate, since the fast corner shares the session
proc middle_arrival {pin} {
  return [expr {[arrival $pin max] / $::clock_late_derate}]
}

# a block's insertion from its slow timing view, at the slew that reaches its pin
proc tree_path {view kind slew} {
  set file [open $view]
  set text [read $file]
  close $file
  set at [string first "timing_type : ${kind}_clock_tree_path;" $text]
  set at [string first "cell_rise(" $text $at]
  set template [string range $text [expr {$at + 10}] [expr {[string first ")" $text $at] - 1}]]
  set at [string first "values(\"" $text $at]
  set values [split [string range $text [expr {$at + 8}] [expr {[string first "\"" $text [expr {$at + 8}]] - 1}]] ,]
  set at [string first "index_1(\"" $text [string first "lu_table_template($template)" $text]]
  set index [split [string range $text [expr {$at + 9}] [expr {[string first "\"" $text [expr {$at + 9}]] - 1}]] ,]
  for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
  lassign [lrange $index [expr {$i - 1}] $i] x0 x1
  lassign [lrange $values [expr {$i - 1}] $i] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}
proc block_insertion {master pin} {
  set view $::env(FLOW_ROOT)/$master/abstract/${master}_SS.lib
  return [tree_path $view max [get_property $pin slew_max]]
}

# delay of a buffer before the pin, measured in place and taken out again
proc delay_at {pin iterm cell location name} {
  set net [$iterm getNet]
  set buffer [insert_buffer -buffer_cell $cell -load_pins [list $pin] -location $location \
    -buffer_name $name -net_name ${name}_clock]
  estimate_parasitics -placement
  set time [middle_arrival $pin]
  set buffer [[ord::get_db_block] findInst [get_name $buffer]]
  set inserted [[$buffer findITerm Y] getNet]
  $iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $inserted
  $iterm connect $net
  estimate_parasitics -placement
  return $time
}

if {[info exists aligned_blocks]} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set low inf
  set high -inf
  set aligned {}
  set sinks [all_registers -clock $trunk_clock -clock_pins]
  foreach master $hard_blocks {
    lappend sinks {*}[get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $master" *] -filter "name == $trunk_clock"]
  }
  foreach pin [lsort -unique $sinks] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(ICG|SDFL)} $master] || [arrival $pin max] eq {}} {
      continue
    }
    if {[regexp $aligned_blocks $master]} {
      lappend aligned $pin
      continue
    }
    set time [middle_arrival $pin]
    if {$master in $hard_blocks} {
      set time [expr {$time + [block_insertion $master $pin]}]
    }
    set low [expr {min($low, $time)}]
    set high [expr {max($high, $time)}]
  }
  puts [format "cts: registers, memories and receivers from %.1f to %.1f ps" $low $high]

  foreach pin $aligned {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set iterm [[$block findInst [get_full_name $cell]] findITerm [get_property $pin lib_pin_name]]
    lassign [center $iterm] x y
    set y [expr {$y > ([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2 ? $y - 3 * $dbu : $y + 3 * $dbu}]
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set target [expr {$high - $align_margin - [block_insertion $master $pin]}]
    set now [middle_arrival $pin]
    set stem [string map {[ _ ] _ . _} [get_full_name $cell]]_delay

    # a driver of the pin alone is sized first, in steps of a few ps, then buffers of 10 ps and more follow
    set net [$iterm getNet]
    set driver [[$net getFirstOutput] getInst]
    set loads [llength [lmap load [$net getITerms] {expr {[$load isInputSignal] ? 1 : [continue]}}]]
    if {$loads == 1 && [regexp {^BUF} [[$driver getMaster] getName]]} {
      set best [list [$driver getMaster] $now]
      foreach name [lsort -unique [concat $clock_buffers $delay_buffers]] {
        $driver swapMaster [[ord::get_db] findMaster $name]
        estimate_parasitics -placement
        set time [middle_arrival $pin]
        if {abs($time - $target) < abs([lindex $best 1] - $target)} {
          set best [list [$driver getMaster] $time]
        }
      }
      $driver swapMaster [lindex $best 0]
      estimate_parasitics -placement
      set now [middle_arrival $pin]
    }
    set step 0
    while {$now < $target - $align_tolerance} {
      set best {}
      foreach delay_cell $delay_buffers {
        set time [delay_at $pin $iterm $delay_cell $location $stem$step]
        if {$best eq {} || abs($time - $target) < abs([lindex $best 1] - $target)} {
          set best [list $delay_cell $time]
        }
      }
      if {abs([lindex $best 1] - $target) >= abs($now - $target)} {
        break
      }
      insert_buffer -buffer_cell [lindex $best 0] -load_pins [list $pin] -location $location \
        -buffer_name $stem$step -net_name $stem${step}_clock
      estimate_parasitics -placement
      set now [middle_arrival $pin]
      incr step
    }
    puts [format "cts: %s at %.1f ps for %.1f, driver %s, %d delay buffers" [get_full_name $pin] $now $target \
      [[$driver getMaster] getName] $step]
  }
  detailed_placement
}

# port budgets count from the mean arrival once the tree stands
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

save_stage $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
write_verilog [file rootname $::env(FLOW_OUT)].v
estimate_parasitics -placement
report_clock_skew
report_clock_min_period
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
