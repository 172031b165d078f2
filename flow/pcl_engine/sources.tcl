# supply sources
# The top feeds each engine from its M7 straps, which cross the engine's M6 supply pins. The
# engine is fed at those crossings, as u_engine0 lies in the top floorplan. The bump pads feed the
# M9 mesh of the top, whose own drop is judged at the top.
read_db $::env(SOURCES_TOP_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set engine [$block findInst u_engine0]
if {$engine eq "NULL" || [$engine getOrient] ne "R0"} {
    error "sources: no u_engine0 placed R0 in the top floorplan"
}
lassign [$engine getOrigin] origin_x origin_y

set out [open $::env(SOURCES_FILE) w]
puts $out "# written by flow/pcl_engine/sources.tcl from the top floorplan; do not edit"
puts $out "\[power\]"
foreach net_name {VDD VSS} {
    # engine pins in top coordinates
    set pins {}
    foreach mpin [[[$engine getMaster] findMTerm $net_name] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "M6"} continue
            lappend pins [list [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
                [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
        }
    }

    # crossings with the top's M7 straps
    set points {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            foreach pin $pins {
                lassign $pin left bottom right top
                if {$x < $left || $x > $right || [$box yMin] > $bottom || [$box yMax] < $top} continue
                lappend points [format {["M6", %.3f, %.3f]} [expr {double($x - $origin_x) / $dbu}] \
                    [expr {double(($bottom + $top) / 2 - $origin_y) / $dbu}]]
            }
        }
    }
    if {[llength $points] == 0} {
        error "sources: no M7 strap of $net_name crosses an engine pin"
    }
    puts "sources: $net_name [llength $points] points"
    puts $out "sources.$net_name = \[[join [lsort -unique $points] {, }]\]"
}
close $out
