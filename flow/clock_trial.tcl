# core clock insertion and skew over the sinks of every level, read flat at one corner: the top's netlist
# and parasitics of the stage under trial, each block's routed netlist and extraction
set platform $::env(PLATFORM_DIR)
source scripts/sta/libraries.tcl
read_corner_libraries $platform $::env(TRIAL_CORNER)
foreach netlist $::env(TRIAL_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TRIAL_TOP)
foreach {instance spef} $::env(TRIAL_SPEFS) {
  if {$instance eq "."} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}
set ::clock_tree_built 1
read_sdc $::env(TRIAL_SDC)
set_propagated_clock [all_clocks]

# arrival of the rising edge at a pin, early and late, in ps
proc arrival {pin side} {
  set worst {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![string match "*core_clk ^*" [$path tag]]} {
        continue
      }
      set time [expr {[$path arrival] * 1e12}]
      if {$worst eq {} || ($side eq "max" ? $time > $worst : $time < $worst)} {
        set worst $time
      }
    }
    $paths finish
  }
  return $worst
}

# each sink's delay from the port, midway between early and late, by level
sta::worst_slack_cmd max
set port [sta::get_port_pin [get_ports core_clk]]
set start_min [arrival $port min]
set start_max [arrival $port max]
set out [open $::env(TRIAL_OUT) w]
puts $out "sink\tkind\tlevel\tearly_ps\tlate_ps\tmiddle_ps"
foreach pin [all_registers -clock core_clk -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match SDFL* $master]} {
    continue
  }
  set early [arrival $pin min]
  set late [arrival $pin max]
  if {$early eq {} || $late eq {}} {
    error "clock trial: no core_clk arrival at [get_full_name $pin]"
  }
  set early [expr {$early - $start_min}]
  set late [expr {$late - $start_max}]
  set name [string map {\\ {}} [get_full_name $pin]]
  set level [expr {[regexp {^(g_bank\[\d+\]\.u_bank|u_link\d)/} $name -> block] ? $block : "top"}]
  set kind [expr {[string match fakeram* $master] ? "memory" : "register"}]
  set middle [expr {($early + $late) / 2}]
  puts $out [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f" $name $kind $level $early $late $middle]
  foreach group [lsort -unique [list all $level [regsub {\[\d+\]} $level {[*]}]]] {
    dict lappend middles $group $middle
  }
}
close $out

# insertion is the latest sink, skew the spread over all sinks
set report [open [file rootname $::env(TRIAL_OUT)].rpt w]
puts $report [format "%-22s %7s %10s %8s %7s" level sinks insertion least skew]
foreach group [lsort [dict keys $middles]] {
  if {[string match {*\[[0-9]*} $group]} {
    continue
  }
  set values [dict get $middles $group]
  set high [tcl::mathfunc::max {*}$values]
  set low [tcl::mathfunc::min {*}$values]
  puts $report [format "%-22s %7d %10.1f %8.1f %7.1f" $group [llength $values] $high $low [expr {$high - $low}]]
}
close $report
