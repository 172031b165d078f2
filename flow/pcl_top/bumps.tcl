# supply bumps above pcl_top: each net on a 40 um array, VSS offset by
# 20 um in x and y, arrays centred on the die, each bump on a 16 um pad
set ::pcl_bumps(pitch) 40.0
set ::pcl_bumps(offset) 20.0
set ::pcl_bumps(pad) 16.0
set ::pcl_bumps(layer) M9
if { ![info exists ::pcl_bumps(shift)] } {
  set ::pcl_bumps(shift) 0.0
}

proc pcl_supply_shapes { net_name layer_name } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set net [[ord::get_db_block] findNet $net_name]
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] != $layer_name } {
        continue
      }
      lappend shapes [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
        [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
    }
  }
  return $shapes
}

proc pcl_pad_centres { net_name } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set width [expr { [$die dx] / double($dbu) }]
  set height [expr { [$die dy] / double($dbu) }]
  set pitch $::pcl_bumps(pitch)
  set half [expr { $::pcl_bumps(pad) / 2 }]
  set shift [expr { $::pcl_bumps(shift) + ($net_name == "VSS" ? $::pcl_bumps(offset) : 0.0) }]
  set x_first [expr { $width / 2 + $shift - $pitch * ceil(($width / 2 + $shift + $half) / $pitch) }]
  set y_first [expr { $height / 2 + $shift - $pitch * ceil(($height / 2 + $shift + $half) / $pitch) }]
  set centres {}
  for { set x $x_first } { $x - $half < $width } { set x [expr { $x + $pitch }] } {
    if { $x + $half <= 0 } {
      continue
    }
    for { set y $y_first } { $y - $half < $height } { set y [expr { $y + $pitch }] } {
      if { $y + $half > 0 } {
        lappend centres [list $x $y]
      }
    }
  }
  return $centres
}

# source points of a net: on each of its M9 straps under a pad, one point at
# every M8 strap of the net that crosses it there, or the pad's centre line.
# A strap counts when its centre line lies on the pad, edges included.
proc pcl_source_points { net_name } {
  set half [expr { $::pcl_bumps(pad) / 2 }]
  set straps [pcl_supply_shapes $net_name $::pcl_bumps(layer)]
  set crossings [pcl_supply_shapes $net_name M8]
  set points {}
  foreach centre [pcl_pad_centres $net_name] {
    lassign $centre px py
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1
      set x [expr { ($sx0 + $sx1) / 2 }]
      if { abs($x - $px) > $half + 0.001 } {
        continue
      }
      set ys {}
      foreach crossing $crossings {
        lassign $crossing cx0 cy0 cx1 cy1
        set y [expr { ($cy0 + $cy1) / 2 }]
        if { abs($y - $py) <= $half + 0.001 && $cx0 <= $x && $x <= $cx1 && $sy0 <= $y && $y <= $sy1 } {
          lappend ys $y
        }
      }
      if { $ys == {} && $sy0 <= $py && $py <= $sy1 } {
        lappend ys $py
      }
      foreach y [lsort -real -unique $ys] {
        lappend points [list [format %.3f $x] [format %.3f $y]]
      }
    }
  }
  return $points
}

proc pcl_write_sources { toml_file vsrc_prefix volts size } {
  set toml [open $toml_file w]
  puts $toml "\[power\]"
  foreach net_name {VDD VSS} {
    set points [pcl_source_points $net_name]
    set entries {}
    foreach point $points {
      lappend entries "\[\"$::pcl_bumps(layer)\", [lindex $point 0], [lindex $point 1]\]"
    }
    puts $toml "sources.$net_name = \[[join $entries {, }]\]"
    set vsrc [open ${vsrc_prefix}_$net_name.csv w]
    set level [expr { $net_name == "VSS" ? 0.0 : $volts }]
    foreach point $points {
      puts $vsrc "[lindex $point 0], [lindex $point 1], $size, $level"
    }
    close $vsrc
    utl::info FLW 902 "$net_name: [llength $points] source points under [llength [pcl_pad_centres $net_name]] pads"
  }
  close $toml
}
