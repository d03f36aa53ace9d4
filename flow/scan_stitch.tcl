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

# chains of hardened blocks whose scan inputs the netlist ties off: each joins the top's chains of its
# clock as one segment, as long as the block's own listing of its stitched chains says
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $hard_blocks} {
    continue
  }
  set listing $::env(FLOW_ROOT)/$master/scan_chains.tsv
  foreach iterm [$inst getITerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> chain]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getBTermCount] > 0} {
      continue
    }
    if {![file exists $listing]} {
      error "scan: no chain listing $listing for [$inst getName]"
    }
    set flops 0
    set clock {}
    set handle [open $listing]
    gets $handle
    while {[gets $handle line] >= 0} {
      lassign [split $line "\t"] index - - block_clock block_edge
      if {$index == $chain} {
        incr flops
        set clock [list $block_clock $block_edge]
      }
    }
    close $handle
    if {!$flops} {
      error "scan: chain $chain of [$inst getName] has no flops in $listing"
    }
    set source [clock_source [$inst findITerm [lindex $clock 0]]]
    if {[lindex $clock 1] eq "fall"} {
      lset source 1 [expr {[lindex $source 1] eq "rise" ? "fall" : "rise"}]
    }
    dict lappend domains [join $source] [list segment $iterm [$inst findITerm "scan_out\[$chain\]"] $flops]
  }
}

proc is_segment {member} {
  return [expr {[llength $member] == 4 && [lindex $member 0] eq "segment"}]
}

proc location_of {member} {
  if {[is_segment $member]} {
    lassign [[lindex $member 1] getAvgXY] found x y
    return [list $x $y]
  }
  return [$member getLocation]
}

proc flops_of {member} {
  return [expr {[is_segment $member] ? [lindex $member 3] : 1}]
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
  set total 0
  foreach member $insts {
    lassign [location_of $member] x y
    lappend order [list $member [expr {int($x / (10.0 * $dbu))}] $y]
    incr total [flops_of $member]
  }
  set order [lmap entry [lsort -command by_location $order] {lindex $entry 0}]
  set count [llength $chains]

  # chains of equal length in flops, a segment counted whole
  set cuts {}
  set members {}
  set length 0
  foreach member $order {
    lappend members $member
    incr length [flops_of $member]
    if {$length >= $total * ([llength $cuts] + 1) / double($count) && [llength $cuts] < $count - 1} {
      lappend cuts $members
      set members {}
    }
  }
  lappend cuts $members

  for {set k 0} {$k < $count} {incr k} {
    lassign [lindex $chains $k] name scan_in scan_out
    set members [lindex $cuts $k]

    # a chain ends on a flop of its own level, never on the first flop of a synchronizer
    for {set index [expr {[llength $members] - 1}]} {$index > 0} {incr index -1} {
      set last [lindex $members $index]
      if {![is_segment $last] && ![string match *meta* [$last getName]]} {
        break
      }
    }
    set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]

    set previous [[$block findBTerm $scan_in] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block ${scan_in}_net]
      [$block findBTerm $scan_in] connect $previous
    }
    set position 0
    foreach member $members {
      if {[is_segment $member]} {
        lassign $member - input output flops
        $input disconnect
        $input connect $previous
        set previous [output_net $output]
        set member_name "[[$input getInst] getName]/[[$input getMTerm] getName]"
      } else {
        [$member findITerm SI] connect $previous
        set previous [output_net [$member findITerm QN]]
        set member_name [$member getName]
        set flops 1
      }
      puts $listing [join [list [regsub {.*\[(\d+)\]$} $scan_in {\1}] $scan_in $scan_out {*}$domain $position $member_name] "\t"]
      incr position $flops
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
    puts "scan: chain $name $scan_in to $scan_out, $domain, $position flops"
    incr chained $position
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
