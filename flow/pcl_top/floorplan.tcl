# die and core of pcl_top
# The engine columns, the south channel and the channel between the engines
# come from the engine's LEF, and the spine from the top's own cells, each
# plain flip-flop counted as its scan twin, which replaces it later.
source [file join [file dirname [info script]] plan.tcl]

set db [ord::get_db]
set cell_area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  if { [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt] } {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr { $cell_area + [ord::dbu_to_microns [$master getWidth]] \
    * [ord::dbu_to_microns [$master getHeight]] }]
  incr cells
}

set spine [pcl_spine_width $cell_area]
lassign [pcl_die_core $spine] die core
set ::env(DIE_AREA) $die
set ::env(CORE_AREA) $core
lassign [pcl_engine_size] engine_width engine_height
utl::info FLW 910 [format "%d cells, %.0f um2; engine %.3f x %.3f um; spine %.3f um; die %.3f x %.3f um" \
  $cells $cell_area $engine_width $engine_height $spine [lindex $die 2] [lindex $die 3]]

# ID bits
# The tie cell that an ID bit leaves unused drives nothing, and the floorplan step deletes every
# such cell that is not kept, so both cells of each pair are kept from here on.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^u_ring_node\.gen_id\\?\[\d+\\?\]\.u_id_bit\.u_(high|low)$} [$inst getName]] } {
    $inst setDoNotTouch 1
    incr kept
  }
}
if { $kept != 16 } {
  utl::error FLW 911 "$kept ID bit cells found, not 16"
}
