# port pins
source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set spine_axis [expr { ($die_x0 + $die_x1) / 2 }]
lassign [pcl_engine_size] engine_width engine_height
set channel_axis [expr { $core_y0 + $::pcl_plan(south_channel) + $engine_height \
  + ([ord::dbu_to_microns [$core yMax]] - $core_y0 - $::pcl_plan(south_channel) - 2 * $engine_height) / 2 }]

proc track_pattern { layer_name } {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if { [$layer getDirection] == "VERTICAL" } {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list [ord::dbu_to_microns $origin] [ord::dbu_to_microns $step]]
}

proc ports_matching { patterns } {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach term [[ord::get_db_block] getBTerms] {
      if { [$term getSigType] ni {POWER GROUND} && [string match $pattern [$term getName]] } {
        lappend matched [$term getName]
      }
    }
    foreach name [lsort -dictionary $matched] {
      if { $name ni $names } {
        lappend names $name
      }
    }
  }
  return $names
}

# a row of pins centred on one place of an edge, every few tracks
proc place_row { names layer_name tracks_apart centre edge_position side } {
  lassign [track_pattern $layer_name] origin pitch
  set step [expr { $tracks_apart * $pitch }]
  set first [expr { $centre - $step * ([llength $names] - 1) / 2.0 }]
  set first [expr { $origin + round(($first - $origin) / $pitch) * $pitch }]
  set index 0
  foreach name $names {
    set along [expr { $first + $index * $step }]
    if { $side in {south north} } {
      set location [list $along $edge_position]
      set size {0.024 0.240}
    } else {
      set location [list $edge_position $along]
      set size {0.240 0.024}
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
  return $along
}

# the spine's foot, its head, and the channel between the west engines
set south [ports_matching {key_* rst_n scan_* upd_*}]
set north [ports_matching {res_*}]
set straps [ports_matching {ring_node_address*}]
set west {}
foreach name [ports_matching {ring_*}] {
  if { $name ni $straps } {
    lappend west $name
  }
}

place_row $south M5 2 $spine_axis $die_y0 south
place_row $north M5 2 $spine_axis $die_y1 north
set west_end [place_row $west M4 4 $channel_axis $die_x0 west]

# The straps continue the ring row upwards at its pitch, with the fifth place left empty. Release
# 1.1 added them to a routed top in which a ring wire took that place, and the chip keeps its pins
# where 1.1 put them.
lassign [track_pattern M4] origin pitch
set place 0
foreach name $straps {
  incr place
  if { $place == 5 } {
    incr place
  }
  place_pin -pin_name $name -layer M4 -location [list $die_x0 [expr { $west_end + $place * 4 * $pitch }]] \
    -pin_size {0.240 0.024} -force_to_die_boundary
}

# clk enters at the west corner of the south edge, where the clock trunk starts
place_row clk M5 1 [expr { $core_x0 + 1.0 }] $die_y0 south

set unplaced {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if { [$term getSigType] ni {POWER GROUND} && $name ni [concat $south $north $west $straps clk] } {
    lappend unplaced $name
  }
}
if { $unplaced != {} } {
  utl::error FLW 912 "no pin place for [join $unplaced {, }]"
}
