# spare clusters
# Each cluster takes two adjacent rows: the flops with the reset flop's scan multiplexer and the
# ties in one, the gates in the other.
set ::spare_rows {
    {tie_low TIELOx1_ASAP7_75t_R scan_flop SDFHx1_ASAP7_75t_R reset_flop_scan_mux AO22x1_ASAP7_75t_R
     reset_flop DFFASRHQNx1_ASAP7_75t_R tie_high TIEHIx1_ASAP7_75t_R}
    {inv_0 INVx2_ASAP7_75t_R inv_1 INVx2_ASAP7_75t_R nand NAND2x1_ASAP7_75t_R nor NOR2x1_ASAP7_75t_R
     and AND2x2_ASAP7_75t_R or OR2x2_ASAP7_75t_R ao22 AO22x1_ASAP7_75t_R aoi22 AOI22x1_ASAP7_75t_R
     oai22 OAI22x1_ASAP7_75t_R xor XOR2x1_ASAP7_75t_R buf BUFx4_ASAP7_75t_R}
}
set ::spare_flops {scan_flop reset_flop reset_flop_scan_mux}
set ::spare_orient {R0 N MX FS MY FN R180 S}

proc spare_um {value} {
    return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc spare_dbu {value} {
    return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc spare_is_register {inst} {
    if {[string match spare_* [$inst getName]]} {
        return 0
    }
    return [regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]
}

proc spare_centre {inst} {
    set box [$inst getBBox]
    return [list [spare_um [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
        [spare_um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc spare_registers {block} {
    set places {}
    foreach inst [$block getInsts] {
        if {[spare_is_register $inst]} {
            lappend places [spare_centre $inst]
        }
    }
    return $places
}

proc spare_standard_cells {block} {
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
        incr count
    }
    return $count
}

# rows and what blocks them
# Rows are kept as a dict from y to segments {x0 x1 orient}, and obstacles as a dict from row y to
# the x spans that fixed cells, blockages and the macros grown by the halo take in that row, all in
# dbu.
proc spare_rows_of {block} {
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    return $rows
}

proc spare_block_row {obstacles rows x0 y0 x1 y1} {
    foreach y [dict keys $rows] {
        if {$y < $y1 && $y0 < $y + [spare_row_height]} {
            dict lappend obstacles $y [list $x0 $x1]
        }
    }
    return $obstacles
}

proc spare_row_height {} {
    return [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
}

proc spare_obstacles {block rows halo} {
    set obstacles [dict create]
    set grow [spare_dbu $halo]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            set obstacles [spare_block_row $obstacles $rows [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
        } elseif {[$inst isFixed]} {
            set obstacles [spare_block_row $obstacles $rows [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set obstacles [spare_block_row $obstacles $rows [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $obstacles
}

proc spare_free {obstacles y x0 x1} {
    if {![dict exists $obstacles $y]} {
        return 1
    }
    foreach span [dict get $obstacles $y] {
        if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
            return 0
        }
    }
    return 1
}

proc spare_segment {rows y x0 x1} {
    if {![dict exists $rows $y]} {
        return {}
    }
    foreach segment [dict get $rows $y] {
        if {[lindex $segment 0] <= $x0 && $x1 <= [lindex $segment 1]} {
            return $segment
        }
    }
    return {}
}

# legal place
# The free stretch of $count adjacent rows, $width wide, inside the region, nearest to the point
# and within the reach. Returns {x {row ...}} with each row as {y x0 x1 orient}, or an empty list.
proc spare_find_place {rows obstacles region x y width count {reach 10.0}} {
    lassign $region rx0 ry0 rx1 ry1
    set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
    set height [spare_row_height]
    set reach [spare_dbu $reach]
    set origin [lindex [dict get $rows [lindex [dict keys $rows] 0]] 0 0]
    set tries {}
    foreach y0 [dict keys $rows] {
        set dy [expr {$y0 + $count * $height / 2.0 - $y}]
        if {abs($dy) > $reach || $y0 < $ry0 || $y0 + $count * $height > $ry1} continue
        set first [expr {$origin + int(ceil((max($rx0, $x - $reach - $width) - $origin) / double($site))) * $site}]
        for {set left $first} {$left + $width <= min($rx1, $x + $reach + $width)} {incr left $site} {
            set distance [expr {hypot($left + $width / 2.0 - $x, $dy)}]
            if {$distance <= $reach} {
                lappend tries [list $distance $left $y0]
            }
        }
    }
    foreach try [lsort -real -index 0 $tries] {
        lassign $try distance left y0
        set group {}
        for {set row 0} {$row < $count} {incr row} {
            set row_y [expr {$y0 + $row * $height}]
            set segment [spare_segment $rows $row_y $left [expr {$left + $width}]]
            if {![llength $segment] || ![spare_free $obstacles $row_y $left [expr {$left + $width}]]} break
            lappend group [list $row_y {*}$segment]
        }
        if {[llength $group] == $count} {
            return [list $left $group]
        }
    }
    return {}
}

proc spare_row_width {names} {
    set width 0
    foreach {name master} $names {
        incr width [[[ord::get_db] findMaster $master] getWidth]
    }
    return $width
}

proc spare_overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 1
        }
    }
    return 0
}

proc spare_place_row {block row left names prefix} {
    set db [ord::get_db]
    set orient [lindex $row 3]
    set x $left
    set placed {}
    foreach {name master} $names {
        set cell [$db findMaster $master]
        set inst [$block findInst $prefix$name]
        if {$inst eq "NULL"} {
            set inst [odb::dbInst_create $block $cell $prefix$name]
        }
        $inst setOrient $orient
        $inst setLocation $x [lindex $row 0]
        $inst setPlacementStatus FIRM
        lappend placed $inst
        incr x [$cell getWidth]
    }
    return $placed
}

proc spare_record_line {stream cluster inst} {
    set box [$inst getBBox]
    puts $stream [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" $cluster [$inst getName] [[$inst getMaster] getName] \
        [spare_um [$box xMin]] [spare_um [$box yMin]] [dict get $::spare_orient [$inst getOrient]]]
}

# cluster centres
# Registers are covered greedily from a grid of points in the region, within the radius. Where the
# cover needs fewer clusters than the share of cells asks for, the rest go where registers are
# densest and least covered.
proc spare_candidates {region obstacles step} {
    lassign $region rx0 ry0 rx1 ry1
    set points {}
    set step [spare_dbu $step]
    for {set y [expr {$ry0 + $step / 2}]} {$y < $ry1} {incr y $step} {
        for {set x [expr {$rx0 + $step / 2}]} {$x < $rx1} {incr x $step} {
            if {[spare_overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $obstacles]} continue
            lappend points [list [spare_um $x] [spare_um $y]]
        }
    }
    return $points
}

proc spare_choose {registers candidates forced radius wanted} {
    set reach {}
    foreach point $candidates {
        lassign $point cx cy
        set near {}
        set index 0
        foreach register $registers {
            lassign $register x y
            if {abs($x - $cx) <= $radius && abs($y - $cy) <= $radius && hypot($x - $cx, $y - $cy) <= $radius} {
                lappend near $index
            }
            incr index
        }
        lappend reach $near
    }
    set covered [lrepeat [llength $registers] 0]
    set chosen {}
    set take {{index} {
        upvar chosen chosen covered covered reach reach candidates candidates
        lappend chosen [lindex $candidates $index]
        foreach register [lindex $reach $index] {
            lset covered $register [expr {[lindex $covered $register] + 1}]
        }
    }}
    foreach point $forced {
        set nearest -1
        set nearest_distance {}
        set index 0
        foreach candidate $candidates {
            set distance [expr {hypot([lindex $candidate 0] - [lindex $point 0], [lindex $candidate 1] - [lindex $point 1])}]
            if {$nearest_distance eq "" || $distance < $nearest_distance} {
                set nearest $index
                set nearest_distance $distance
            }
            incr index
        }
        apply $take $nearest
    }
    while {1} {
        set best -1
        set best_count 0
        set index 0
        foreach near $reach {
            set count 0
            foreach register $near {
                if {![lindex $covered $register]} {
                    incr count
                }
            }
            if {$count > $best_count} {
                set best $index
                set best_count $count
            }
            incr index
        }
        if {$best < 0} break
        apply $take $best
    }
    set uncovered 0
    foreach count $covered {
        if {!$count} {
            incr uncovered
        }
    }
    if {$uncovered} {
        error "spares: $uncovered registers lie out of reach of every allowed cluster place"
    }
    set cover [llength $chosen]
    while {[llength $chosen] < $wanted} {
        set best -1
        set best_score 0.0
        set index 0
        foreach near $reach point $candidates {
            set apart 1
            foreach other $chosen {
                if {hypot([lindex $other 0] - [lindex $point 0], [lindex $other 1] - [lindex $point 1]) < $radius / 2.0} {
                    set apart 0
                    break
                }
            }
            if {$apart} {
                set score 0.0
                foreach register $near {
                    set score [expr {$score + 1.0 / pow(1 + [lindex $covered $register], 2)}]
                }
                if {$score > $best_score} {
                    set best $index
                    set best_score $score
                }
            }
            incr index
        }
        if {$best < 0} break
        apply $take $best
    }
    return [list $cover $chosen]
}

# insertion
# $region is {x0 y0 x1 y1} in um, where cluster centres may lie. $near lists points in um that must
# each get a cluster. The record lists every cell with its place, for the spare check after routing.
proc place_spares {region halo radius share near record summary} {
    set block [ord::get_db_block]
    set rows [spare_rows_of $block]
    set obstacles [spare_obstacles $block $rows $halo]
    set region_dbu [lmap value $region { spare_dbu $value }]
    set height [spare_row_height]

    set registers [spare_registers $block]
    set cells [spare_standard_cells $block]
    set cluster_cells 0
    foreach names $::spare_rows {
        incr cluster_cells [expr {[llength $names] / 2}]
    }
    set wanted [expr {int(ceil($share * $cells / double($cluster_cells)))}]

    # A candidate stands for a cluster centred on it, so it keeps half a cluster clear of the
    # region's edge.
    set width [expr {max([spare_row_width [lindex $::spare_rows 0]], [spare_row_width [lindex $::spare_rows 1]])}]
    set inner [list [expr {[lindex $region 0] + [spare_um $width] / 2}] [expr {[lindex $region 1] + [spare_um $height]}] \
        [expr {[lindex $region 2] - [spare_um $width] / 2}] [expr {[lindex $region 3] - [spare_um $height]}]]
    set macro_boxes {}
    set grow [spare_dbu [expr {$halo + [spare_um $width] / 2}]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macro_boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
        }
    }
    set candidates [spare_candidates [lmap value $inner { spare_dbu $value }] $macro_boxes 4.0]
    lassign [spare_choose $registers $candidates $near $radius $wanted] cover centres

    set db [ord::get_db]
    set high_master [$db findMaster TIEHIx1_ASAP7_75t_R]
    set stream [open $record a]
    set cluster 0
    set placed {}
    foreach centre $centres {
        lassign $centre cx cy
        set place [spare_find_place $rows $obstacles $region_dbu [spare_dbu $cx] [spare_dbu $cy] $width 2]
        if {![llength $place]} {
            error "spares: no free place for a cluster near $cx $cy"
        }
        lassign $place left group
        set prefix spare_${cluster}_
        set insts {}
        foreach names $::spare_rows row $group {
            lappend insts {*}[spare_place_row $block $row $left $names $prefix]
        }
        set obstacles [spare_block_row $obstacles $rows $left [lindex $group 0 0] [expr {$left + $width}] \
            [expr {[lindex $group 0 0] + 2 * $height}]]
        lappend placed [list [spare_um [expr {$left + $width / 2.0}]] [spare_um [expr {[lindex $group 0 0] + $height}]]]

        # ties
        set high [odb::dbNet_create $block ${prefix}high]
        set low [odb::dbNet_create $block ${prefix}low]
        [[$block findInst ${prefix}tie_high] findITerm H] connect $high
        [[$block findInst ${prefix}tie_low] findITerm L] connect $low
        foreach inst $insts {
            set kind [string range [$inst getName] [string length $prefix] end]
            if {$kind in {tie_high tie_low}} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                if {$kind ni $::spare_flops || ($kind eq "reset_flop" && $pin in {SETN RESETN})} {
                    $iterm connect $high
                } else {
                    $iterm connect $low
                }
            }
        }

        # A dont_touch flop stops the clock tree builder, so only the gates and ties are kept so.
        foreach inst $insts {
            set kind [string range [$inst getName] [string length $prefix] end]
            if {$kind ni {scan_flop reset_flop}} {
                $inst setDoNotTouch 1
            }
            spare_record_line $stream $cluster $inst
        }
        $high setDoNotTouch 1
        $low setDoNotTouch 1
        incr cluster
    }
    close $stream
    global_connect

    set report [open $summary a]
    puts $report [format "spares: %d standard cells, %d registers; %.1f%% of the cells asks for %d clusters of %d cells; the cover within %.1f um takes %d; placed %d" \
        $cells [llength $registers] [expr {100 * $share}] $wanted $cluster_cells $radius $cover $cluster]
    set index 0
    foreach centre $placed {
        puts $report [format "cluster %d at %.1f %.1f" $index {*}$centre]
        incr index
    }
    close $report
    puts "spares: $cluster clusters of $cluster_cells cells (cover $cover, share asks $wanted)"
}
