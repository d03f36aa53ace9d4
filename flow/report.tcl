# placed figures, sourced at the end of the placement stage

set stem [file rootname $::env(FLOW_OUT)]
estimate_parasitics -placement

# a register's unit is its instance path without indexes, two levels deep
proc unit_of {pin} {
  set name [string map {\\ {}} [get_full_name $pin]]
  set parts [split [regsub -all {\[[0-9]+\]} $name {}] .]
  if {[llength $parts] < 2} {
    return top
  }
  return [join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .]
}

# setup slack by path group, in ps, and the failing ends by start and end unit
set groups {}
set units {}
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set group [$end path_group_name]
  set slack [expr {[$end slack] * 1e12}]
  if {$slack < 0 && $group eq "core_clk"} {
    set key "[unit_of [$end startpoint]] -> [unit_of [$end pin]]"
    if {![dict exists $units $key]} {
      dict set units $key [list $slack 0]
    }
    lassign [dict get $units $key] worst count
    dict set units $key [list [expr {min($worst, $slack)}] [incr count]]
  }
  if {![dict exists $groups $group]} {
    dict set groups $group [list $slack 0.0 0 0]
  }
  lassign [dict get $groups $group] worst total failing count
  if {$slack < 0} {
    set total [expr {$total + $slack}]
    incr failing
  }
  dict set groups $group [list [expr {min($worst, $slack)}] $total $failing [incr count]]
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set summary [open $stem.summary w]
dict for {group figures} $groups {
  lassign $figures worst total failing count
  set line [format "setup %-12s wns %8.1f ps  tns %10.1f ps  failing %5d of %6d" $group $worst $total $failing $count]
  puts $line
  puts $summary $line
}
set ranked [lsort -real -index 1 [lmap {key figures} $units {list $key [lindex $figures 0] [lindex $figures 1]}]]
foreach entry [lrange $ranked 0 24] {
  lassign $entry key worst count
  puts $summary [format "failing %-60s wns %8.1f ps  ends %6d" $key $worst $count]
}

# the worst path of each of those unit pairs: delay in long wires and repeaters against the miss;
# a path whose long wires take less than its miss fails on logic depth wherever it is placed
proc pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL"} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
  }
  set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set worst_paths {}
foreach end [find_timing_paths -path_delay max -path_group core_clk -group_path_count 20000 -endpoint_path_count 1 \
    -slack_max 0] {
  set key "[unit_of [$end startpoint]] -> [unit_of [$end pin]]"
  if {![dict exists $worst_paths $key] || [$end slack] < [[dict get $worst_paths $key] slack]} {
    dict set worst_paths $key $end
  }
}
foreach entry [lrange $ranked 0 24] {
  set key [lindex $entry 0]
  if {![dict exists $worst_paths $key]} {
    continue
  }
  set end [dict get $worst_paths $key]
  set cells 0
  set repeaters 0
  set interconnect 0.0
  set wire 0.0
  set previous {}
  foreach point [$end points] {
    set pin [$point pin]
    set arrival [$point arrival]
    set xy [pin_xy $pin]
    if {[llength $previous]} {
      lassign $previous last_arrival last_xy last_repeater
      set output [expr {[get_property $pin direction] eq "output"}]
      set length [expr {abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1])}]
      # a net of more than 10 um from its driver to this load, or a repeater from its input to its output
      if {(!$output && $length > 10 * $dbu) || ($output && $last_repeater)} {
        set interconnect [expr {$interconnect + $arrival - $last_arrival}]
      }
      set wire [expr {$wire + $length}]
    }
    set repeater 0
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell]} {
      set buffer [regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]
      if {[get_property $pin direction] eq "input"} {
        set repeater $buffer
      } else {
        incr cells
        incr repeaters $buffer
      }
    }
    set previous [list $arrival $xy $repeater]
  }
  set points [$end points]
  set start [pin_xy [[lindex $points 0] pin]]
  set stop [pin_xy [[lindex $points end] pin]]
  set span [expr {abs([lindex $start 0] - [lindex $stop 0]) + abs([lindex $start 1] - [lindex $stop 1])}]
  set slack [expr {[$end slack] * 1e12}]
  set interconnect [expr {$interconnect * 1e12}]
  puts $summary [format "path %-52s %7.1f ps  cells %3d  repeaters %3d  wires %6.1f ps  wire %5.0f um  span %4.0f um  %s" \
    $key $slack $cells $repeaters $interconnect [expr {$wire / $dbu}] [expr {$span / $dbu}] \
    [expr {$interconnect > -$slack ? "distance" : "depth"}]]
}
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts $summary [format "hold worst %.1f ps" $hold]

# area, utilization and threshold mix
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts $summary [format "cells %d (taps %d more), cell area %.1f um2, macro area %.1f um2" $cells $taps $cell_area $macro_area]

# where each unit's named cells went (its registers; flat synthesis leaves gates unnamed)
set centres {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[string first . $name] < 0} {
    continue
  }
  set unit [regsub {\[[0-9]+\]} [lindex [split $name .] 0] {}]
  lassign [$inst getLocation] x y
  if {![dict exists $centres $unit]} {
    dict set centres $unit {0 0.0 0.0}
  }
  lassign [dict get $centres $unit] count sum_x sum_y
  dict set centres $unit [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}
dict for {unit figures} $centres {
  lassign $figures count sum_x sum_y
  puts $summary [format "unit %-16s named %7d  centre %6.1f %6.1f um" $unit $count \
    [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}
puts $summary [format "core %.1f um2, utilization %.1f%%" $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "slvt %.1f%% of cells" [expr {100.0 * $slvt / max($cells, 1)}]]
close $summary

# congestion by a trial global route; the routed database is not kept
if {$report_congestion} {
  global_route -allow_congestion -verbose -congestion_report_file $stem.congestion.rpt
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $stem.paths.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $stem.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stem.electrical.rpt

hook place_report
puts "report: [file tail $stem].summary"
