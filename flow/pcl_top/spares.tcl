source $::env(DESIGN_DIR)/../common/spares.tcl
set block [ord::get_db_block]
set core [ord::get_db_core]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]

# spine
# Clusters stand in the spine between the engine columns, out of the channels between the engines.
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set west {}
set east {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $middle} {
        lappend west [$box xMax]
    } else {
        lappend east [$box xMin]
    }
}
if {![llength $west] || ![llength $east]} {
    error "spares: no engine column on one side of the spine"
}
set spine [list [expr {[spare_um [tcl::mathfunc::max {*}$west]] + $halo}] [spare_um [$core yMin]] \
    [expr {[spare_um [tcl::mathfunc::min {*}$east]] - $halo}] [spare_um [$core yMax]]]

# registers in the channels
# The ring wires run through the channel between the west engines to the ring node in the spine.
# The placer can leave ring input registers in that channel, out of reach of any cluster, so a
# register outside the spine is moved to the spine's edge at its own height, and detailed
# placement legalizes it.
set moved 0
foreach inst [$block getInsts] {
    if {![spare_is_register $inst]} continue
    set box [$inst getBBox]
    if {[$box xMin] >= [tcl::mathfunc::max {*}$west] && [$box xMax] <= [tcl::mathfunc::min {*}$east]} continue
    set x0 [spare_dbu [lindex $spine 0]]
    set x1 [expr {[spare_dbu [lindex $spine 2]] - [$box getDX]}]
    set x [expr {[$box xMin] < $x0 ? $x0 : $x1}]
    puts [format "spares: register %s moved into the spine from x %.3f um" [$inst getName] [spare_um [$box xMin]]]
    $inst setLocation $x [$box yMin]
    incr moved
}

# ID bits
# Both tie cells of each bit stand side by side in one row, bit 0 first, beside the read
# multiplexer that the bits feed, fixed and kept, so that a metal-only change can move a bit to
# the other cell of its pair.
set pairs [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_ring_node\.gen_id\\?\[(\d+)\\?\]\.u_id_bit\.u_(high|low)$} [$inst getName] -> bit kind]} {
        dict set pairs $bit $kind $inst
    }
}
if {[dict size $pairs] != 8} {
    error "spares: [dict size $pairs] ID bits found, not 8"
}
set loads {}
set id_cells {}
set id_width 0
foreach bit [lsort -integer [dict keys $pairs]] {
    foreach kind {high low} {
        if {![dict exists $pairs $bit $kind]} {
            error "spares: ID bit $bit has no $kind cell"
        }
        set inst [dict get $pairs $bit $kind]
        lappend id_cells $inst
        incr id_width [[$inst getMaster] getWidth]
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach iterm [[$output getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads [spare_centre [$iterm getInst]]
                }
            }
        }
    }
}
if {![llength $loads]} {
    error "spares: the ID bits drive nothing"
}
set x [expr {[tcl::mathop::+ {*}[lmap point $loads { lindex $point 0 }]] / [llength $loads]}]
set y [expr {[tcl::mathop::+ {*}[lmap point $loads { lindex $point 1 }]] / [llength $loads]}]
set rows [spare_rows_of $block]
set place [spare_find_place $rows [spare_obstacles $block $rows $halo] [lmap value $spine { spare_dbu $value }] \
    [spare_dbu $x] [spare_dbu $y] $id_width 1]
if {![llength $place]} {
    error "spares: no free place for the ID bits near $x $y"
}
lassign $place left group
set row [lindex $group 0]
set record [open $::env(REPORTS_DIR)/3_spares.tsv w]
puts $record "cluster\tcell\tmaster\tx_um\ty_um\torient"
foreach inst $id_cells {
    $inst setOrient [lindex $row 3]
    $inst setLocation $left [lindex $row 0]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    incr left [[$inst getMaster] getWidth]
    spare_record_line $record id $inst
}
close $record

# spare clusters
# The ring node and the ring crossing each get a cluster at their registers' centre, where the
# first metal-only change is expected. The cover radius leaves 5 um of the 40 um rule for the
# registers' moves in legalization.
proc register_centre {block prefix} {
    set points {}
    foreach inst [$block getInsts] {
        if {[string match $prefix* [$inst getName]] && [spare_is_register $inst]} {
            lappend points [spare_centre $inst]
        }
    }
    if {![llength $points]} {
        error "spares: no register named $prefix*"
    }
    return [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
}
set near [list [register_centre $block u_ring_node.] [register_centre $block u_crossing.]]
file delete $::env(REPORTS_DIR)/3_spares.txt
place_spares $spine $halo 35.0 0.02 $near $::env(REPORTS_DIR)/3_spares.tsv $::env(REPORTS_DIR)/3_spares.txt
set report [open $::env(REPORTS_DIR)/3_spares.txt a]
puts $report [format "registers moved out of the channels: %d; ID bits at %.3f %.3f um" $moved \
    [spare_um [[[lindex $id_cells 0] getBBox] xMin]] [spare_um [lindex $row 0]]]
close $report

source $::env(DESIGN_DIR)/place_report.tcl
