# grid-only IR run of pcl_top at the planned power, before any placement
source $::env(FLOW_DIR)/plan.tcl
if { [info exists ::env(BUMP_SHIFT)] } {
  set ::pcl_bumps(shift) $::env(BUMP_SHIFT)
}
source $::env(FLOW_DIR)/bumps.tcl

set out $::env(OUT_DIR)
file mkdir $out
set volts 0.70

# planned power in W
set power(fakeram_256x64) 0.008
set power(fakeram7_64x256) 0.011
set power(engine_logic) [expr { $::env(ENGINE_LOGIC_MW) / 1000.0 }]
set power(top_logic) [expr { $::env(TOP_LOGIC_MW) / 1000.0 }]

read_liberty $::env(TT_LIB)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(ENGINE_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [pcl_engine_size] engine_width engine_height
set tiles $::env(TILES)
set tile_width [expr { $engine_width / $tiles }]
set tile_height [expr { $engine_height / $tiles }]

# SRAM boxes in engine coordinates, from the placed engine
set def_text [read [open $::env(ENGINE_DEF)]]
regexp {UNITS DISTANCE MICRONS (\d+)} $def_text -> def_units
set sram_boxes {}
foreach line [split $def_text "\n"] {
  if { ![regexp {^\s*- \S+ (fakeram\S*) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> name x y] } {
    continue
  }
  set master [[ord::get_db] findMaster $name]
  set x [expr { $x / double($def_units) }]
  set y [expr { $y / double($def_units) }]
  lappend sram_boxes [list $x $y [expr { $x + [$master getWidth] / double($dbu) }] \
    [expr { $y + [$master getHeight] / double($dbu) }] $power($name)]
}
utl::info FLW 905 "[llength $sram_boxes] SRAMs in $::env(ENGINE_DEF)"

# the engine is stood in for by tiles that carry its own M6 supply pins and
# its obstructions, so that each part of it draws its current where its SRAMs
# and logic are
set pin_boxes {}
foreach mterm [[pcl_engine_master] getMTerms] {
  if { [$mterm getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if { [$box getTechLayer] != "NULL" && [[$box getTechLayer] getName] == "M6" } {
        lappend pin_boxes [list [$mterm getName] [expr { [$box xMin] / double($dbu) }] \
          [expr { [$box yMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }] \
          [expr { [$box yMax] / double($dbu) }]]
      }
    }
  }
}
if { $pin_boxes == {} } {
  utl::error FLW 903 "$::pcl_plan(engine) has no M6 supply pins"
}

set lef [open $out/tiles.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
for { set i 0 } { $i < $tiles } { incr i } {
  for { set j 0 } { $j < $tiles } { incr j } {
    set x0 [expr { $i * $tile_width }]
    set y0 [expr { $j * $tile_height }]
    puts $lef "MACRO engine_tile_${i}_$j\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
    puts $lef [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" $tile_width $tile_height]
    foreach {net use} {VDD POWER VSS GROUND} {
      puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
      foreach box $pin_boxes {
        lassign $box pin bx0 by0 bx1 by1
        if { $pin != $net } {
          continue
        }
        set cx0 [expr { max($bx0, $x0) - $x0 }]
        set cy0 [expr { max($by0, $y0) - $y0 }]
        set cx1 [expr { min($bx1, $x0 + $tile_width) - $x0 }]
        set cy1 [expr { min($by1, $y0 + $tile_height) - $y0 }]
        if { $cx1 - $cx0 > 0.1 && $cy1 - $cy0 > 0.01 } {
          puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" $cx0 $cy0 $cx1 $cy1]
        }
      }
      puts $lef "    END\n  END $net"
    }
    puts $lef "  OBS"
    foreach layer {M1 M2 M3 M4 M5 M6} {
      puts $lef [format "    LAYER %s ;\n      RECT 0 0 %.3f %.3f ;" $layer $tile_width $tile_height]
    }
    puts $lef "  END"
    puts $lef "END engine_tile_${i}_$j"
  }
}
puts $lef "END LIBRARY"
close $lef
read_lef $out/tiles.lef

# a netlist of the tiles alone
set verilog [open $out/grid.v w]
puts $verilog "module pcl_top ();"
foreach engine {u_engine0 u_engine1 u_engine2 u_engine3} {
  for { set i 0 } { $i < $tiles } { incr i } {
    for { set j 0 } { $j < $tiles } { incr j } {
      puts $verilog "  engine_tile_${i}_$j ${engine}_tile_${i}_$j ();"
    }
  }
}
puts $verilog "endmodule"
close $verilog
read_verilog $out/grid.v
link_design pcl_top

# planned floorplan, with the top's planned cell area
lassign [pcl_die_core [pcl_spine_width $::env(TOP_CELL_AREA)]] die core
initialize_floorplan -die_area $die -core_area $core -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

proc tile_power { x0 y0 x1 y1 sram_boxes logic_density } {
  set power 0.0
  set sram_area 0.0
  foreach box $sram_boxes {
    lassign $box sx0 sy0 sx1 sy1 sram_power
    set overlap [expr { max(0.0, min($x1, $sx1) - max($x0, $sx0)) * max(0.0, min($y1, $sy1) - max($y0, $sy0)) }]
    set power [expr { $power + $sram_power * $overlap / (($sx1 - $sx0) * ($sy1 - $sy0)) }]
    set sram_area [expr { $sram_area + $overlap }]
  }
  return [expr { $power + $logic_density * (($x1 - $x0) * ($y1 - $y0) - $sram_area) }]
}

set sram_area 0.0
foreach box $sram_boxes {
  lassign $box sx0 sy0 sx1 sy1
  set sram_area [expr { $sram_area + ($sx1 - $sx0) * ($sy1 - $sy0) }]
}
set logic_density [expr { $power(engine_logic) / ($engine_width * $engine_height - $sram_area) }]

set engine_power 0.0
foreach {engine x y orient} [pcl_engine_places] {
  for { set i 0 } { $i < $tiles } { incr i } {
    for { set j 0 } { $j < $tiles } { incr j } {
      set inst [[ord::get_db_block] findInst ${engine}_tile_${i}_$j]
      set tx [expr { $i * $tile_width }]
      set ty [expr { $j * $tile_height }]
      if { $orient == "MY" } {
        set place_x [expr { $x + $engine_width - $tx - $tile_width }]
      } else {
        set place_x [expr { $x + $tx }]
      }
      $inst setOrient $orient
      $inst setLocation [expr { round($place_x * $dbu) }] [expr { round(($y + $ty) * $dbu) }]
      $inst setPlacementStatus FIRM
      set tile [tile_power $tx $ty [expr { $tx + $tile_width }] [expr { $ty + $tile_height }] \
        $sram_boxes $logic_density]
      set_pdnsim_inst_power -inst [$inst getName] -power $tile
      set engine_power [expr { $engine_power + $tile }]
    }
  }
}

tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::pcl_plan(halo) -halo_width_y $::pcl_plan(halo)

# the top's logic is drawn through the taps in the spine, as its cells will be
set spine_x0 [expr { [lindex $core 0] + $engine_width }]
set spine_x1 [expr { [lindex $core 2] - $engine_width }]
set spine_taps {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  lassign [$inst getLocation] ix iy
  set ix [expr { $ix / double($dbu) }]
  if { $ix >= $spine_x0 && $ix <= $spine_x1 } {
    lappend spine_taps $inst
  } else {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  }
}
foreach inst $spine_taps {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr { $power(top_logic) / [llength $spine_taps] }]
}

foreach {key value} $::env(GRID) {
  set ::pcl_grid($key) $value
}
source $::env(FLOW_DIR)/pdn.tcl
pdngen

source $::env(PLATFORM_DIR)/setRC.tcl
# the platform leaves M8 and M9 without resistance; these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

pcl_write_sources $out/sources.toml $out/vsrc $volts $::env(SOURCE_SIZE)
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

set total [expr { $engine_power + $power(top_logic) }]
utl::info FLW 904 [format "die %.3f x %.3f um, spine %.3f um, power %.1f mW" \
  [lindex $die 2] [lindex $die 3] [expr { $spine_x1 - $spine_x0 }] [expr { 1000 * $total }]]
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -vsrc $out/vsrc_$net_name.csv -voltage_file $out/voltage_$net_name.csv
}
write_def $out/grid.def
