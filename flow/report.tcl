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
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts $summary [format "hold worst %.1f ps" $hold]

# area, utilization and threshold mix
set block [ord::get_db_block]
set dbu [$block getDefUnits]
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
  global_route -allow_congestion -verbose
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $stem.paths.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $stem.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stem.electrical.rpt

puts "report: [file tail $stem].summary"
