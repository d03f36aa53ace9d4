source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(FLOW_IN)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# every flop takes its scan twin of the same edge, drive and threshold; chains are stitched after placement
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> edge drive vt]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set scan [odb::dbInst_create $block $twin ${name}_scan]
  odb::dbInst_destroy $inst
  $scan rename $name
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
puts "scan_swap: $swapped flops swapped"
if {[llength $plain]} {
  error "scan_swap: no scan twin for [join [lrange $plain 0 9] { }]"
}

save_stage $::env(FLOW_OUT)
