set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] libraries.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_corner_libraries $platform SS
read_def $::env(CHECK_DEF)

source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
