# picture of the routed top, from its DEF
# save_image needs the window up, so the picture is taken in the script that gui::show runs once
# the layout is drawn.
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
  save_image -width 800 $::env(PICTURE)
}
gui::show "save_picture; exit" false
