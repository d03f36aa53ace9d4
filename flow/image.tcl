set platform $::env(PLATFORM_DIR)
set level $::env(FLOW_LEVEL)
source $::env(FLOW_DIR)/$level.cfg

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach block $hard_blocks {
  read_lef $::env(FLOW_ROOT)/$block/abstract/$block.lef
}
read_def $::env(FLOW_IN)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(FLOW_OUT)
