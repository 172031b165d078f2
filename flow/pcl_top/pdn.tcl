source [file join [file dirname [info script]] plan.tcl]

# strap sizes of the upper mesh, set by the grid-only IR run
foreach {key value} {m7_width 0.544 m7_pitch 10.8 m8_width 1.6 m8_pitch 8.0 m9_width 1.6 m9_pitch 8.0} {
  if { ![info exists ::pcl_grid($key)] } {
    set ::pcl_grid($key) $value
  }
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# offsets count from the core to a strap's centre line: they put a VDD strap
# of each vertical layer on the spine axis and one of M8 on the die's middle,
# where the bump arrays are centred
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_box [ord::get_db_core]
set die_box [[ord::get_db_block] getDieArea]
set centre_x [expr { ([$die_box xMin] + [$die_box xMax]) / 2.0 / $dbu - [$core_box xMin] / double($dbu) }]
set centre_y [expr { ([$die_box yMin] + [$die_box yMax]) / 2.0 / $dbu - [$core_box yMin] / double($dbu) }]
proc pcl_strap_offset { centre pitch } {
  return [format %.3f [expr { fmod($centre, $pitch) }]]
}

define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# spine and channels
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# whole die
add_pdn_stripe -grid top -layer M7 -width $::pcl_grid(m7_width) -pitch $::pcl_grid(m7_pitch) \
  -spacing [expr { $::pcl_grid(m7_pitch) / 2 - $::pcl_grid(m7_width) }] \
  -offset [pcl_strap_offset $centre_x $::pcl_grid(m7_pitch)] -starts_with POWER \
  -extend_to_boundary

# engine centre lines
# The IR check loads each engine pin at its midpoint, where the M7 pattern above has a strap of one
# net 0.864 um away and the other net's straps 4.5 and 6.3 um away. Each engine column gets a strap
# of the far net mirrored about that line, and one of each net just outside the pair. No signal
# uses M7 over the engines.
set m7_first [expr { [$core_box xMin] / double($dbu) + [pcl_strap_offset $centre_x $::pcl_grid(m7_pitch)] }]
set m7_half_pitch [expr { $::pcl_grid(m7_pitch) / 2 }]
set m7_outer_step [expr { $::pcl_grid(m7_width) + 0.2 }]
set engine_columns {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] == $::pcl_plan(engine) } {
    set box [$inst getBBox]
    lappend engine_columns [expr { ([$box xMin] + [$box xMax]) / 2 }]
  }
}
foreach column [lsort -integer -unique $engine_columns] {
  set engine_centre [expr { $column / double($dbu) }]
  set step [expr { round(($engine_centre - $m7_first) / $m7_half_pitch) }]
  set near_x [expr { $m7_first + $step * $m7_half_pitch }]
  set near_net [expr { $step % 2 == 0 ? "VDD" : "VSS" }]
  set far_net [expr { $step % 2 == 0 ? "VSS" : "VDD" }]
  set side [expr { $near_x > $engine_centre ? 1 : -1 }]
  set added [list $far_net [expr { 2 * $engine_centre - $near_x }] \
    $near_net [expr { 2 * $engine_centre - $near_x - $side * $m7_outer_step }] \
    $far_net [expr { $near_x + $side * $m7_outer_step }]]
  foreach {net x} $added {
    add_pdn_stripe -grid top -layer M7 -width $::pcl_grid(m7_width) -pitch $::pcl_grid(m7_pitch) \
      -offset [format %.3f [expr { $x - [$core_box xMin] / double($dbu) }]] -nets $net \
      -number_of_straps 1 -extend_to_boundary
    utl::info FLW 906 [format "engine column at %.3f um: %s strap added at %.3f um" $engine_centre $net $x]
  }
}

add_pdn_stripe -grid top -layer M8 -width $::pcl_grid(m8_width) -pitch $::pcl_grid(m8_pitch) \
  -spacing [expr { $::pcl_grid(m8_pitch) / 2 - $::pcl_grid(m8_width) }] \
  -offset [pcl_strap_offset $centre_y $::pcl_grid(m8_pitch)] -starts_with POWER \
  -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $::pcl_grid(m9_width) -pitch $::pcl_grid(m9_pitch) \
  -spacing [expr { $::pcl_grid(m9_pitch) / 2 - $::pcl_grid(m9_width) }] \
  -offset [pcl_strap_offset $centre_x $::pcl_grid(m9_pitch)] -starts_with POWER \
  -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default cut arrays above M5 break the via spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# engines: their M6 supply pins join the M7 straps, with no straps of their own
set engine_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [lsearch -exact $engine_masters [$master getName]] < 0 } {
    lappend engine_masters [$master getName]
  }
}
define_pdn_grid -name engines -macro -cells $engine_masters -voltage_domains CORE \
  -halo "$::pcl_plan(halo) $::pcl_plan(halo) $::pcl_plan(halo) $::pcl_plan(halo)"
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078
