# chains by location within one clock and edge, sourced by the placement stage

proc clock_source {iterm} {
  set edge rise
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set bterm [$net get1stBTerm]
    if {$bterm ne "NULL"} {
      return [list [$bterm getName] $edge]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set master [[[$driver getInst] getMaster] getName]
    switch -regexp -- $master {
      {^ICG} { set iterm [[$driver getInst] findITerm CLK] }
      {^BUF} { set iterm [[$driver getInst] findITerm A] }
      {^INV} {
        set iterm [[$driver getInst] findITerm A]
        set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      }
      default { return {} }
    }
  }
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[[$iterm getInst] getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# flops by clock port and edge
set domains {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x} $master -> level]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {$source eq {}} {
    error "scan: no clock port found for [$inst getName]"
  }
  lassign $source clock edge
  if {$level eq "L"} {
    set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
  }
  dict lappend domains "$clock $edge" $inst
}

# serpentine over columns of 10 um
proc by_location {a b} {
  set ax [lindex $a 1]
  set bx [lindex $b 1]
  if {$ax != $bx} {
    return [expr {$ax - $bx}]
  }
  set ay [lindex $a 2]
  set by [lindex $b 2]
  return [expr {$ax % 2 ? $by - $ay : $ay - $by}]
}

set chained 0
set listing [open $::env(FLOW_BUILD)/scan_chains.tsv w]
puts $listing "chain\tscan_in\tscan_out\tclock\tedge\tposition\tinstance"
dict for {domain insts} $domains {
  set chains [lsearch -all -inline -index 0 [lmap chain $scan_chains {list "[lindex $chain 0] [lindex $chain 1]" {*}[lrange $chain 2 3]}] $domain]
  if {[llength $chains] == 0} {
    error "scan: no chain is given for $domain, which has [llength $insts] flops"
  }
  set order {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend order [list $inst [expr {int($x / (10.0 * $dbu))}] $y]
  }
  set order [lmap entry [lsort -command by_location $order] {lindex $entry 0}]
  set count [llength $chains]
  set length [expr {int(ceil([llength $order] / double($count)))}]
  for {set k 0} {$k < $count} {incr k} {
    lassign [lindex $chains $k] name scan_in scan_out
    set members [lrange $order [expr {$k * $length}] [expr {($k + 1) * $length - 1}]]

    # a chain never ends on the first flop of a synchronizer
    set last [lindex $members end]
    if {[string match *meta* [$last getName]] && [llength $members] > 1} {
      set members [linsert [lrange $members 0 end-1] end-1 $last]
    }

    set previous [[$block findBTerm $scan_in] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block ${scan_in}_net]
      [$block findBTerm $scan_in] connect $previous
    }
    set position 0
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [output_net [$inst findITerm QN]]
      puts $listing [join [list [regsub {.*\[(\d+)\]$} $scan_in {\1}] $scan_in $scan_out {*}$domain $position [$inst getName]] "\t"]
      incr position
    }

    # the scan output leaves its tie cell for the last flop
    set port [$block findBTerm $scan_out]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old ne "NULL"} {
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [regexp {^(TIE|BUF)} [[$driver getMaster] getName]] && [$old getITermCount] == 1} {
          odb::dbInst_destroy $driver
          break
        }
      }
      if {[$old getITermCount] == 0 && [$old getBTermCount] == 0} {
        odb::dbNet_destroy $old
      }
    }
    puts "scan: chain $name $scan_in to $scan_out, $domain, [llength $members] flops"
    incr chained [llength $members]
  }
}
close $listing
puts "scan: $chained flops in chains"

foreach inst [$block getInsts] {
  if {[regexp {^TIE} [[$inst getMaster] getName]]} {
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL" || ([$net getITermCount] == 1 && [$net getBTermCount] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}
