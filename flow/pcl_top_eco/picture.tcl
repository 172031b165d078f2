# picture of the strap change on the routed top, from its DEF
# The nets and cells that the change added are highlighted over the dimmed layout.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(ENGINE_LEF)
read_def $::env(PICTURE_DEF)

proc save_picture {} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  foreach layer {M8 M9} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Instances/Physical/*" visible false
  select -type Net -name ring_node_address* -highlight 0
  select -type Inst -name ring_node_address* -highlight 1
  select -type Net -name _03872_ -highlight 0
  save_image -area $::env(PICTURE_AREA) -width 1200 $::env(PICTURE)
}
gui::show "save_picture; exit" false
