set top $::env(CHECK_TOP)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set stage $::env(CHECK_STAGE)
set task $::env(CHECK_TASK)
source [file join [file dirname [info script]] libraries.tcl]

# the levels' netlists, linked flat
read_corner_libraries $::env(PLATFORM_DIR) $corner
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $top

# parasitics before the constraints, so that the port budgets see the built tree
foreach {instance spef} $::env(CHECK_SPEFS) {
  if {$instance eq "."} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}
if {$stage eq "final"} {
  set ::clock_tree_built 1
}
read_sdc constraints/${top}_$mode.sdc
if {$stage eq "final" || $task ne "timing"} {
  set_propagated_clock [all_clocks]
}

set records [open $::env(CHECK_OUT) w]
puts $records "session\t$top\t$mode\t$corner\t$stage\t$task"

# every driver with a load must carry parasitics; adder carry outputs without a load need none
set annotation [file rootname $::env(CHECK_OUT)].annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation
set unannotated 0
set stream [open $annotation]
foreach line [split [read $stream] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set others 1
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
    set others 0
  }
  if {![llength $pin] || [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] > $others} {
    puts $records "unannotated\t$name"
    incr unannotated
  }
}
close $stream
puts $records "annotation\t$unannotated"

proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

# {transition side clock edge kind} -> arrival in ps; kind is clock or data
proc arrivals {pin} {
  if {[get_ports -quiet [get_full_name $pin]] eq $pin} {
    set pin [sta::get_port_pin $pin]
  }
  set found {}
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) (\(clock (?:prop|ideal)\))?} [$path tag] -> clock mark clocked]} {
            continue
          }
          set key [list $transition $side $clock [expr {$mark eq "^" ? "rise" : "fall"}] \
                     [expr {$clocked eq "" ? "data" : "clock"}]]
          set time [expr {[$path arrival] * 1e12}]
          if {[dict exists $found $key]} {
            set time [expr {$side eq "max" ? max($time, [dict get $found $key]) : min($time, [dict get $found $key])}]
          }
          dict set found $key $time
        }
        $paths finish
      }
    }
  }
  return $found
}

# early and late delay from one pin to another, both seen on the same clock edge and transition
proc delay {from to transition clock edge kind} {
  set start [arrivals $from]
  set end [arrivals $to]
  set result {}
  foreach side {min max} {
    set key [list $transition $side $clock $edge $kind]
    if {![dict exists $start $key] || ![dict exists $end $key]} {
      error "no $side $transition arrival of $clock $edge ($kind) at [get_full_name $from] or [get_full_name $to]"
    }
    lappend result [expr {[dict get $end $key] - [dict get $start $key]}]
  }
  return $result
}

set blocks $::env(CHECK_BLOCK_INSTANCES)

# the pins where a port's signal ends, found through wires and buffers in the timing graph
proc endpoints_from {port} {
  set found {}
  set visited {}
  set queue [list [lindex [[sta::get_port_pin $port] vertices] 0]]
  while {[llength $queue]} {
    set vertex [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set pin [$vertex pin]
    set name [get_full_name $pin]
    if {[dict exists $visited $name]} {
      continue
    }
    dict set visited $name 1
    set next {}
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {wire combinational}} {
        lappend next [$edge to]
      }
    }
    $edges finish
    if {![llength $next] && [get_pins -quiet $name] ne ""} {
      lappend found $pin
    }
    lappend queue {*}$next
  }
  return $found
}

proc level_of {pin} {
  set name [get_full_name $pin]
  foreach instance $::blocks {
    if {[string first $instance/ $name] == 0} {
      return $instance
    }
  }
  return top
}

proc start_of {path_end} {
  get_full_name [[[$path_end path] start_path] pin]
}

proc crossing {path_end} {
  set levels {}
  foreach pin [[$path_end path] pins] {
    if {![sta::is_clock $pin]} {
      dict set levels [level_of $pin] 1
    }
  }
  return [expr {[dict size $levels] > 1}]
}

# each failing end with its start, and the figures of each check
proc timing_records {records} {
  sta::worst_slack_cmd max
  foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    set total 0.0
    set failing 0
    set ends [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 \
                -sort_by_slack]
    foreach path_end $ends {
      set slack [$path_end slack]
      if {$slack >= 0} {
        continue
      }
      set total [expr {$total + $slack}]
      incr failing
      puts $records [join [list end $check [ps $slack] [get_full_name [$path_end pin]] \
                             [start_of $path_end] [crossing $path_end]] \t]
    }
    puts $records [join [list figures $check [ps $worst] [ps $total] $failing] \t]
  }
}

# pins of every block instance
proc block_pins {} {
  set edges {}
  foreach instance $::blocks {
    set pins [get_pins -quiet $instance/*]
    if {![llength $pins]} {
      error "no pins found on $instance"
    }
    lappend edges {*}$pins
  }
  return $edges
}

# the worst ends of paths that cross a block's edge, each way and at each check
proc boundary_records {records} {
  set edges [block_pins]
  foreach {check side} {setup max hold min} {
    set count 0
    foreach path_end [find_timing_paths -path_delay $side -through $edges -group_path_count 100000 \
                        -endpoint_path_count 1 -sort_by_slack] {
      set way [expr {[level_of [$path_end pin]] eq "top" ? "out" : "in"}]
      puts $records [join [list boundary $check $way [ps [$path_end slack]] [get_full_name [$path_end pin]] \
                             [start_of $path_end]] \t]
      incr count
    }
    puts $records [join [list boundary_count $check $count] \t]
  }
}

if {$task eq "timing"} {
  timing_records $records
  if {[llength $blocks]} {
    boundary_records $records
  }
  set text [file rootname $::env(CHECK_OUT)].paths.rpt
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 2 > $text
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 2 >> $text
  if {[llength $blocks]} {
    set edges [block_pins]
    report_checks -path_delay max -through $edges -group_path_count 5 -endpoint_path_count 1 \
      -digits 2 >> $text
    report_checks -path_delay min -through $edges -group_path_count 5 -endpoint_path_count 1 \
      -digits 2 >> $text
  }
}

# receive lanes: each capture flop's data delay from its pin and its clock delay from the link clock's pin
if {$task eq "lanes"} {
  sta::worst_slack_cmd max
  foreach link {0 1 2 3} {
    set clock_port [get_ports rx_clk$link]
    foreach port [get_ports "rx_data$link\[*\] rx_frame$link\[*\]"] {
      set flops [endpoints_from $port]
      foreach load $flops {
        set cell [get_cells -of_objects $load]
        set master [get_property $cell ref_name]
        set edge [expr {[string match SDFL* $master] || [string match DFFL* $master] ? "fall" : "rise"}]
        set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        set clock [delay $clock_port $clock_pin $edge rx_clk$link $edge clock]
        foreach transition {rise fall} {
          set data [delay $port $load $transition rx_clk$link rise data]
          puts $records [join [list lane [get_full_name $port] [get_full_name $cell] $edge $transition \
                                 {*}[lmap value [concat $data $clock] {format %.2f $value}]] \t]
        }
      }
      puts $records [join [list lane_flops [get_full_name $port] [llength $flops]] \t]
    }
  }
}

# core clock: arrival of the active edge at every register and memory clock pin, from the port
if {$task eq "clocks"} {
  sta::worst_slack_cmd max
  set port [get_ports core_clk]
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set edge [expr {[string match SDFL* $master] || [string match DFFL* $master] ? "fall" : "rise"}]
    set times [delay $port $pin $edge core_clk $edge clock]
    set kind [expr {[string match fakeram* $master] ? "memory" : "register"}]
    puts $records [join [list sink [get_full_name $pin] $kind [level_of $pin] \
                           {*}[lmap value $times {format %.2f $value}]] \t]
  }
  set driver [arrivals $port]
  puts $records [join [list driver [format %.2f [dict get $driver [list rise max core_clk rise clock]]]] \t]
}

puts $records done
close $records
