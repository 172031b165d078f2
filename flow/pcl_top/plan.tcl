# floorplan of pcl_top, in um
set ::pcl_plan(engine) pcl_engine
set ::pcl_plan(margin) 1.08
set ::pcl_plan(south_channel) 10.8
set ::pcl_plan(channel) 10.8
set ::pcl_plan(halo) 2.16
set ::pcl_plan(spine_utilization) 0.5
set ::pcl_plan(track_share) 0.5
set ::pcl_plan(site_width) 0.054
set ::pcl_plan(row_height) 0.27

proc pcl_engine_master {} {
  set master [[ord::get_db] findMaster $::pcl_plan(engine)]
  if { $master == "NULL" } {
    utl::error FLW 901 "no LEF master $::pcl_plan(engine)"
  }
  return $master
}

proc pcl_engine_size {} {
  set master [pcl_engine_master]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]]
}

proc pcl_round_up { value step } {
  return [expr { ceil($value / $step - 1e-6) * $step }]
}

# spine width between the engine columns, from the top's own cell area and
# from the vertical tracks that the north engines' ports need past the centre
proc pcl_spine_width { cell_area } {
  lassign [pcl_engine_size] engine_width engine_height
  set core_height [expr { 2 * $engine_height + $::pcl_plan(channel) + $::pcl_plan(south_channel) }]
  set halo $::pcl_plan(halo)
  set for_cells [expr { $cell_area / ($::pcl_plan(spine_utilization) * $core_height) + 2 * $halo }]

  set ports 0
  foreach mterm [[pcl_engine_master] getMTerms] {
    if { [$mterm getSigType] in {SIGNAL CLOCK} } {
      incr ports
    }
  }
  set tracks_per_um 0.0
  foreach layer {M3 M5 M7} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set pitch [expr { [$tech_layer getPitchX] / double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
    set tracks_per_um [expr { $tracks_per_um + 1.0 / $pitch }]
  }
  set for_wires [expr { 2 * $ports / ($tracks_per_um * $::pcl_plan(track_share)) }]

  set width [expr { max($for_cells, $for_wires) }]
  return [pcl_round_up $width [expr { 20 * $::pcl_plan(site_width) }]]
}

# die and core from the engine size and the spine width
proc pcl_die_core { spine_width } {
  lassign [pcl_engine_size] engine_width engine_height
  set margin $::pcl_plan(margin)
  set core_width [pcl_round_up [expr { 2 * $engine_width + $spine_width }] \
    [expr { 2 * $::pcl_plan(site_width) }]]
  set core_height [pcl_round_up \
    [expr { 2 * $engine_height + $::pcl_plan(channel) + $::pcl_plan(south_channel) }] \
    $::pcl_plan(row_height)]
  set die [list 0 0 [expr { $core_width + 2 * $margin }] [expr { $core_height + 2 * $margin }]]
  set core [list $margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
  return [list $die $core]
}

# engine corners from the core: west column R0, east column MY, so that
# every port edge faces the spine
proc pcl_engine_places {} {
  lassign [pcl_engine_size] engine_width engine_height
  set core [ord::get_db_core]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x0 [expr { [$core xMin] / double($dbu) }]
  set y0 [expr { [$core yMin] / double($dbu) }]
  set x1 [expr { [$core xMax] / double($dbu) }]
  set y1 [expr { [$core yMax] / double($dbu) }]
  set south [expr { $y0 + $::pcl_plan(south_channel) }]
  # one M4 track low, so that the snap of the pins to their tracks keeps the
  # engine inside the core
  set north [expr { $y1 - $engine_height - 0.048 }]
  set east [expr { $x1 - $engine_width }]
  return [list \
    u_engine0 $x0 $south R0 \
    u_engine1 $x0 $north R0 \
    u_engine2 $east $south MY \
    u_engine3 $east $north MY]
}

# clock distribution, in um and ps
# The engine's own tree, pin to sinks, is budgeted until the routed engine's views give it. The
# fast figure scales the slow one by the ratio of the kit's clock buffer delays at FF and SS.
set ::pcl_plan(trunk_step) 50.0
set ::pcl_plan(engine_insertion_slow) 250.0
set ::pcl_plan(engine_insertion_fast) 150.0
set ::pcl_plan(engine_clock_pin_ff) 2.0
