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
