set platform $::env(PLATFORM_DIR)
set level $::env(FLOW_LEVEL)
source $::env(FLOW_DIR)/$level.cfg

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
read_def $::env(FLOW_IN)

# cells, macros and the routes on M2 and M3; the upper layers and the grid would hide them
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} -display_option {Layers/M4 false} -display_option {Layers/M5 false} \
  -display_option {Layers/M6 false} -display_option {Layers/M7 false} \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(FLOW_OUT)
