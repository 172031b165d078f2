# picture of the count hold change on the routed top, from its DEF
# The new nets, the moved ID nets and the spares that the change wired are highlighted over the
# layers that it may change (M1 to M4), in the spine around clusters 0 and 1.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(ENGINE_LEF)
read_def $::env(PICTURE_DEF)

proc names_in {path} {
  set file [open $path]
  set names {}
  foreach line [split [read $file] \n] {
    set words [split [string trim $line]]
    if {[lindex $words 0] ne "" && ([string match hold_copies_* [lindex $words 0]] || [lindex $words 2] eq "M2"
        || [llength $words] == 1)} {
      lappend names [lindex $words 0]
    }
  }
  close $file
  return $names
}

proc save_picture {} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  foreach layer {M5 V5 M6 V6 M7 V7 M8 V8 M9 V4} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  foreach name [names_in $::env(PICTURE_NETS)] {
    select -type Net -name [string map {\\ {}} $name] -highlight 0
  }
  foreach name [names_in $::env(PICTURE_CELLS)] {
    select -type Inst -name $name -highlight 1
  }
  save_image -area $::env(PICTURE_AREA) -width 1200 $::env(PICTURE)
}
gui::show "save_picture; exit" false
