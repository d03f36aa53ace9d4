set platform $::env(PLATFORM_DIR)
set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
source $::env(FLOW_DIR)/$level.cfg

proc hook {name} {
  set path $::env(PNR_HOOK_DIR)/$name.tcl
  if {[file exists $path]} {
    uplevel #0 [list source $path]
  }
}

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $::env(MACRO_LEF_DIR)/$macro.lef
}
foreach block $hard_blocks {
  read_lef $::env(FLOW_ROOT)/$block/abstract/$block.lef
}

# one corner a session, or the slow and fast ones together where a stage repairs hold at both
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : $corner}]
set corner_option {}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
foreach lib_corner $corners {
  if {[llength $corners] > 1} {
    set corner_option [list -corner $lib_corner]
  }
  foreach vt {RVT LVT SLVT} {
    dict for {group date} $dates {
      read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_$date.lib.gz
    }
    read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    read_liberty {*}$corner_option $platform/lib/NLDM/$macro.lib
  }
  foreach block $hard_blocks {
    read_liberty {*}$corner_option $::env(FLOW_ROOT)/$block/abstract/${block}_$lib_corner.lib
  }
}

proc load_stage {input {constraints 0}} {
  if {[string match *.odb $input]} {
    read_db $input
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
  } else {
    read_verilog $input
    link_design $::level
  }
  if {$constraints} {
    read_sdc $::env(FLOW_SDC)
  }
  source $::platform/setRC.tcl
  set_dont_use $::dont_use
  if {[info exists ::area_per_period]} {
    set_opt_config -area_per_period $::area_per_period
  }
}

proc save_stage {output} {
  write_db $output
}
