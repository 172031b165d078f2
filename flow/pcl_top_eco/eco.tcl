source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set found {}
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set layer [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}]
        lappend found [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return $found
}

# wires of the start, to find the nets that the router changes besides the edited ones
set start_wires {}
foreach net [$block getNets] {
    dict set start_wires [$net getName] [wire_shapes $net]
}

# Every edit below is tracked by the incremental global route, which rebuilds the routes of the
# nets it touched when the session is closed.
global_route -start_incremental

set touched_nets {}
set added_cells {}
set removed_cells {}

# strap pins
set ring_pins {}
foreach term [$block getBTerms] {
    if {[string match ring_* [$term getName]]} {
        set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
        lappend ring_pins [list [expr {([$box yMin] + [$box yMax]) / 2}] $term $box]
    }
}
set ring_pins [lsort -integer -index 0 $ring_pins]
set row_end [lindex $ring_pins end 0]
set end_box [lindex $ring_pins end 2]
set pin_layer [$end_box getTechLayer]
set pin_width [expr {[$end_box xMax] - [$end_box xMin]}]
set pin_height [expr {[$end_box yMax] - [$end_box yMin]}]
set pin_centre_x [expr {([$end_box xMin] + [$end_box xMax]) / 2}]
set pin_pitch [expr {$row_end - [lindex $ring_pins end-1 0]}]
for {set index 1} {$index < [llength $ring_pins]} {incr index} {
    set step [expr {[lindex $ring_pins $index 0] - [lindex $ring_pins $index-1 0]}]
    if {$step != $pin_pitch} {
        error "eco: the ring pins are not evenly spaced ($step and $pin_pitch)"
    }
}

# channel between the west engines
set spine_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set west_engines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMax] < $spine_x} {
        lappend west_engines [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
    }
}
set west_engines [lsort -integer -index 0 $west_engines]
if {[llength $west_engines] != 2} {
    error "eco: [llength $west_engines] engines west of the spine, not 2"
}
set channel_bottom [lindex $west_engines 0 1]
set channel_top [lindex $west_engines 1 0]

# M4 shapes near the west edge, where a pin's wire leaves it
set core_x0 [[$block getCoreArea] xMin]
set edge_shapes {}
foreach net [$block getNets] {
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[$box getTechLayer] eq $pin_layer && [$box xMin] < $core_x0} {
                    lappend edge_shapes [list [$box yMin] [$box yMax] "pin [$term getName]"]
                }
            }
        }
    }
    foreach shape [dict get $start_wires [$net getName]] {
        lassign $shape layer x0 y0
        if {$layer eq [$pin_layer getName] && $x0 < $core_x0} {
            lappend edge_shapes [list $y0 [lindex $shape 4] "wire of [$net getName]"]
        }
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $pin_layer && [$box xMin] < $core_x0} {
        lappend edge_shapes [list [$box yMin] [$box yMax] obstruction]
    }
}

# The straps continue the ring row upwards at its pitch, in the free places, so that every 1.0 pin
# keeps its place and the pin before it on the edge. A place is free where no shape comes within a
# track of the pin between the edge and the core.
set track_pitch [lindex [[$block findTrackGrid $pin_layer] getGridPatternY 0] 2]
set strap_count 8
set strap_centres {}
for {set centre [expr {$row_end + $pin_pitch}]} {[llength $strap_centres] < $strap_count} {incr centre $pin_pitch} {
    if {$centre + $pin_pitch > $channel_top} {
        error "eco: [llength $strap_centres] free places for the strap pins above the ring row"
    }
    set owners {}
    foreach entry $edge_shapes {
        lassign $entry bottom top owner
        if {$bottom < $centre + $track_pitch && $top > $centre - $track_pitch} {
            lappend owners $owner
        }
    }
    if {$owners != {}} {
        puts "eco: [ord::dbu_to_microns $centre] um is taken by [join $owners {, }]"
        continue
    }
    lappend strap_centres $centre
}

set strap_nets {}
for {set bit 0} {$bit < $strap_count} {incr bit} {
    set name "ring_node_address\[$bit\]"
    set net [odb::dbNet_create $block $name]
    set term [odb::dbBTerm_create $net $name]
    $term setIoType INPUT
    $term setSigType SIGNAL
    place_pin -pin_name $name -layer [$pin_layer getName] \
        -location [list [ord::dbu_to_microns $pin_centre_x] [ord::dbu_to_microns [lindex $strap_centres $bit]]] \
        -pin_size [list [ord::dbu_to_microns $pin_width] [ord::dbu_to_microns $pin_height]]
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    if {[$box xMin] != [$end_box xMin] || [$box xMax] != [$end_box xMax]
        || ([$box yMin] + [$box yMax]) / 2 != [lindex $strap_centres $bit]} {
        error "eco: $name was placed at [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    lappend strap_nets $net
    lappend touched_nets $net
}
puts "eco: strap pins on [$pin_layer getName] from [ord::dbu_to_microns [lindex $strap_centres 0]] to\
    [ord::dbu_to_microns [lindex $strap_centres end]] um, channel [ord::dbu_to_microns $channel_bottom] to\
    [ord::dbu_to_microns $channel_top] um"
write_db $results/eco_1_pins.odb

# constraints
# The 1.0 constraints as the flow wrote them, so that no 1.0 port budget moves, then the straps'
# own file, which expects the ring clock's reference and period from pcl_top.sdc.
read_sdc $::env(ECO_START_SDC)
source $::env(ECO_SDC_HELPER)
set ::clock_tree_built 1
set ring_period [get_property [get_clocks ring_clk] period]
set ring [at_mean_arrival ring_clk]
read_sdc $::env(ECO_STRAP_SDC)

# addressed flop and its functional input
set registers {}
set flops {}
foreach cell [all_registers -cells] {
    set inst [$block findInst [get_full_name $cell]]
    dict set registers $inst 1
    if {[string match {u_ring_node.addressed*} [get_full_name $cell]]} {
        lappend flops $inst
    }
}
if {[llength $flops] != 1} {
    error "eco: [llength $flops] registers named u_ring_node.addressed"
}
set flop [lindex $flops 0]
set data_net [[$flop findITerm D] getNet]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The scan swap put an AO22 named after the flop ahead of D, with the functional input on B2.
set mux [[driver_of $data_net] getInst]
if {[$mux getName] eq "[$flop getName]_scan_mux"} {
    set data_net [[$mux findITerm B2] getNet]
}

# functional cone of D
# Each net gets its leaves (nets that a register, macro or port drives) and the cells behind it.
set leaves {}
set cone_cells {}
set pending [list $data_net]
set order {}
while {$pending != {}} {
    set net [lindex $pending end]
    if {[dict exists $leaves $net]} {
        set pending [lrange $pending 0 end-1]
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || [dict exists $registers [$driver getInst]] || [[[$driver getInst] getMaster] isBlock]} {
        dict set leaves $net [list $net]
        dict set cone_cells $net {}
        set pending [lrange $pending 0 end-1]
        continue
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    set waiting [lmap input $inputs { if {[dict exists $leaves $input]} continue; set input }]
    if {$waiting != {}} {
        lappend pending {*}$waiting
        continue
    }
    set net_leaves {}
    set net_cells [list [$driver getInst]]
    foreach input $inputs {
        lappend net_leaves {*}[dict get $leaves $input]
        lappend net_cells {*}[dict get $cone_cells $input]
    }
    dict set leaves $net [lsort -unique $net_leaves]
    dict set cone_cells $net [lsort -unique $net_cells]
    lappend order $net
    set pending [lrange $pending 0 end-1]
}

# the constant compare
# The largest sub-cone fed by in_data alone. Its bit of each leaf comes from the register's name.
set leaf_bits {}
dict for {net net_leaves} $leaves {
    if {$net_leaves ne [list $net]} continue
    set driver [driver_of $net]
    if {$driver eq ""} continue
    if {[regexp {^u_ring_node\.in_data\\?\[(\d+)\\?\]} [[$driver getInst] getName] -> bit]} {
        dict set leaf_bits $net [list $bit [[$driver getMTerm] getName]]
    }
}
set root ""
foreach net $order {
    set net_leaves [dict get $leaves $net]
    if {[lmap leaf $net_leaves { if {[dict exists $leaf_bits $leaf]} continue; set leaf }] != {}} continue
    if {$root eq "" || [llength [dict get $cone_cells $net]] > [llength [dict get $cone_cells $root]]} {
        set root $net
    }
}
if {$root eq ""} {
    error "eco: no part of the D cone of [$flop getName] is fed by in_data alone"
}
set root_bits [lsort -integer [lmap leaf [dict get $leaves $root] { lindex [dict get $leaf_bits $leaf] 0 }]]
if {$root_bits ne {0 1 2 3 4 5 6 7}} {
    error "eco: the compare reads in_data bits $root_bits"
}

# Liberty's functions of the cone's cells, evaluated for every value of in_data.
proc cell_function {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [lindex [get_lib_pins */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]] 0]
            return [string map {* && + || ^ ^} [get_property $pin function]]
        }
    }
}
set matches {}
for {set value 0} {$value < 256} {incr value} {
    set level {}
    dict for {leaf entry} $leaf_bits {
        lassign $entry bit pin
        set level_value [expr {($value >> $bit) & 1}]
        if {[string match QN* $pin]} {
            set level_value [expr {!$level_value}]
        }
        dict set level $leaf $level_value
    }
    foreach net $order {
        if {[dict exists $level $net]} continue
        if {[lmap leaf [dict get $leaves $net] { if {[dict exists $leaf_bits $leaf]} continue; set leaf }] != {}} continue
        set inst [[driver_of $net] getInst]
        set function [cell_function $inst]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                regsub -all "\\m[[$iterm getMTerm] getName]\\M" $function [dict get $level [$iterm getNet]] function
            }
        }
        dict set level $net [expr $function]
    }
    if {[dict get $level $root]} {
        lappend matches $value
    }
}
if {[llength $matches] != 1} {
    error "eco: the sub-cone at [$root getName] is true for [llength $matches] values of in_data"
}
puts [format "eco: constant compare in_data == 0x%02x at net %s, %d cells" [lindex $matches 0] [$root getName] \
    [llength [dict get $cone_cells $root]]]

# new compare
set old_driver [driver_of $root]
set old_root_cell [$old_driver getInst]
$old_driver disconnect
lappend touched_nets $root

# A netlist may not give a cell and a net one name, so each new name is checked against both.
proc add_cell {master_name name} {
    set master [[ord::get_db] findMaster $master_name]
    if {[[ord::get_db_block] findInst $name] ne "NULL" || [[ord::get_db_block] findNet $name] ne "NULL"} {
        error "eco: the name $name is taken"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    lappend ::added_cells $inst
    return $inst
}

proc add_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL" || [[ord::get_db_block] findInst $name] ne "NULL"} {
        error "eco: the name $name is taken"
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    lappend ::touched_nets $net
    return $net
}

# Each strap has a buffer at its pin and a repeater halfway to the compare.
set input_buffers {}
set repeaters {}
set match_nets {}
set match_cells {}
for {set bit 0} {$bit < $strap_count} {incr bit} {
    set buffer [add_cell BUFx4_ASAP7_75t_R ring_node_address_input_$bit]
    [$buffer findITerm A] connect [lindex $strap_nets $bit]
    set buffered [add_net ring_node_address_buffered_$bit]
    [$buffer findITerm Y] connect $buffered
    lappend input_buffers $buffer

    set repeater [add_cell BUFx4_ASAP7_75t_R ring_node_address_repeater_$bit]
    [$repeater findITerm A] connect $buffered
    set repeated [add_net ring_node_address_repeated_$bit]
    [$repeater findITerm Y] connect $repeated
    lappend repeaters $repeater

    # XOR of QN and the strap is high where in_data equals the strap, XNOR of Q
    dict for {leaf entry} $leaf_bits {
        if {[lindex $entry 0] == $bit && $leaf in [dict get $leaves $root]} {
            set register_net $leaf
            set register_pin [lindex $entry 1]
        }
    }
    set master [expr {[string match QN* $register_pin] ? "XOR2x2_ASAP7_75t_R" : "XNOR2x2_ASAP7_75t_R"}]
    set match [add_cell $master ring_node_address_xor_$bit]
    [$match findITerm A] connect $register_net
    [$match findITerm B] connect $repeated
    set match_net [add_net ring_node_address_match_$bit]
    [$match findITerm Y] connect $match_net
    lappend touched_nets $register_net
    lappend match_nets $match_net
    lappend match_cells [list $match [[driver_of $register_net] getInst]]
}
set low_and [add_cell AND4x1_ASAP7_75t_R ring_node_address_and_low]
foreach pin {A B C D} net [lrange $match_nets 0 3] {
    [$low_and findITerm $pin] connect $net
}
set low_net [add_net ring_node_address_match_low]
[$low_and findITerm Y] connect $low_net
set root_and [add_cell AND5x1_ASAP7_75t_R ring_node_address_and]
foreach pin {A B C D E} net [concat [list $low_net] [lrange $match_nets 4 7]] {
    [$root_and findITerm $pin] connect $net
}
[$root_and findITerm Y] connect $root

# sweep
# A cell of the old cone goes once nothing reads its output.
set old_location [$old_root_cell getLocation]
set candidates [dict get $cone_cells $root]
set removed_names {}
set removed_nets {}
set swept 1
while {$swept} {
    set swept 0
    foreach inst $candidates {
        if {$inst in $removed_cells} continue
        set loads 0
        set inputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$iterm isOutputSignal]} {
                incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            } else {
                lappend inputs $net
            }
        }
        if {$loads} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set dead [$iterm getNet]
                $iterm disconnect
                if {[llength [$dead getITerms]] == 0 && [llength [$dead getBTerms]] == 0} {
                    set touched_nets [lsearch -all -inline -not -exact $touched_nets $dead]
                    lappend removed_nets [$dead getName]
                    odb::dbNet_destroy $dead
                }
            }
        }
        lappend removed_names [list [$inst getName] [[$inst getMaster] getName]]
        lappend removed_cells $inst
        odb::dbInst_destroy $inst
        lappend touched_nets {*}$inputs
        set swept 1
    }
}
set touched_nets [lsort -unique $touched_nets]
puts "eco: [llength $removed_names] cells of the old compare removed: [lmap entry $removed_names { lindex $entry 0 }]"
write_db $results/eco_2_logic.odb

# placement
# Fill and decap are the spacers. Every gap of the routed top holds them, so each new cell takes
# a place in a run of spacers, a site clear of the cells at either end, and only the spacers
# under it are removed.
set fill_masters {}
set runs {}
foreach row [$block getRows] {
    dict set row_of [[$row getBBox] yMin] $row
}
set spacers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        dict set fill_masters [[$inst getMaster] getName] 1
        lassign [$inst getLocation] x y
        dict lappend spacers $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
    }
}
dict for {y row_spacers} $spacers {
    set run {}
    foreach spacer [lsort -integer -index 0 $row_spacers] {
        lassign $spacer start end inst
        if {$run != {} && $start == [lindex $run 2]} {
            lset run 2 $end
            lset run 3 [concat [lindex $run 3] [list $inst]]
        } else {
            if {$run != {}} {
                lappend runs $run
            }
            set run [list $y $start $end [list $inst]]
        }
    }
    lappend runs $run
}

# A place costs its distance from the target and a micron for each spacer that it displaces. It
# starts at a spacer's edge or as near the target as the run allows.
set removed_fill {}
proc place_near {inst target_x target_y} {
    global runs site_width row_of removed_fill
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set spacer_cost [ord::microns_to_dbu 1.0]
    set best ""
    set index 0
    foreach run $runs {
        lassign $run y start end cells
        set first [expr {$start + $site_width}]
        set last [expr {$end - $site_width - $width}]
        set row_cost [expr {abs($y + $height / 2 - $target_y)}]
        if {$last < $first || ($best ne "" && $row_cost >= [lindex $best 0])} {
            incr index
            continue
        }
        set nearest [expr {min(max($target_x - $width / 2, $first), $last)}]
        set places [list [expr {$start + (($nearest - $start) / $site_width) * $site_width}]]
        foreach cell $cells {
            set cell_x [lindex [$cell getLocation] 0]
            if {$cell_x >= $first && $cell_x <= $last} {
                lappend places $cell_x
            }
        }
        foreach x $places {
            set displaced 0
            foreach cell $cells {
                set cell_x [lindex [$cell getLocation] 0]
                if {$cell_x < $x + $width && $cell_x + [[$cell getMaster] getWidth] > $x} {
                    incr displaced
                }
            }
            set cost [expr {$row_cost + abs($x + $width / 2 - $target_x) + $displaced * $spacer_cost}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $index $x]
            }
        }
        incr index
    }
    if {$best eq ""} {
        error "eco: no gap for [$inst getName]"
    }
    lassign $best cost index x
    lassign [lindex $runs $index] y start end cells
    set kept_left {}
    set kept_right {}
    foreach cell $cells {
        lassign [$cell getLocation] cell_x
        set cell_end [expr {$cell_x + [[$cell getMaster] getWidth]}]
        if {$cell_end <= $x} {
            lappend kept_left $cell
        } elseif {$cell_x >= $x + $width} {
            lappend kept_right $cell
        } else {
            lappend removed_fill [list [$cell getName] [[$cell getMaster] getName]]
            odb::dbInst_destroy $cell
        }
    }
    set runs [lreplace $runs $index $index \
        [list $y $start $x $kept_left] [list $y [expr {$x + $width}] $end $kept_right]]
    $inst setOrient [[dict get $row_of $y] getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach pair $match_cells {
    lassign $pair match register
    place_near $match {*}[centre_of $register]
}
place_near $low_and {*}[centre_of [lindex $match_cells 0 0]]
place_near $root_and {*}$old_location
for {set bit 0} {$bit < $strap_count} {incr bit} {
    set pin_y [lindex $strap_centres $bit]
    place_near [lindex $input_buffers $bit] 0 $pin_y
    lassign [centre_of [lindex $match_cells $bit 0]] match_x match_y
    place_near [lindex $repeaters $bit] [expr {$match_x / 2}] [expr {($pin_y + $match_y) / 2}]
}

# Only the new cells may move. The rest is locked for legalisation and set back afterwards.
set saved_status {}
foreach inst [$block getInsts] {
    if {$inst ni $added_cells} {
        lappend saved_status [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}
set planned [lmap inst $added_cells { $inst getLocation }]
detailed_placement
foreach entry $saved_status {
    [lindex $entry 0] setPlacementStatus [lindex $entry 1]
}
set moved 0
foreach inst $added_cells location $planned {
    if {[$inst getLocation] ne $location} {
        incr moved
        puts "eco: legalisation moved [$inst getName] from $location to [$inst getLocation]"
    }
}
global_connect

proc placement_check {report} {
    file delete $report
    check_placement -verbose -report_file_name $report
    if {[file exists $report] && [file size $report] > 0} {
        error "eco: placement faults in $report"
    }
}
placement_check $reports/eco_3_place_check.rpt
puts "eco: placement legal, [llength $removed_fill] spacers displaced"
write_db $results/eco_3_place.odb

# routing
foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt \
    -droute_end_iter 64 -verbose 1
write_db $results/eco_4_route.odb

set touched_names [lmap net $touched_nets { $net getName }]
set neighbours {}
dict for {name shapes} $start_wires {
    set net [$block findNet $name]
    if {$net eq "NULL" || $name in $touched_names} continue
    if {[wire_shapes $net] ne $shapes} {
        lappend neighbours $name
    }
}
puts "eco: the router also changed [llength $neighbours] other nets: $neighbours"

# fill
filler_placement -prefix ECO_FILLER_ [dict keys $fill_masters]
global_connect
placement_check $reports/eco_5_fill_check.rpt
drt::check_drc -output_file $reports/eco_drc.rpt
write_db $results/eco_5_fill.odb
write_db $results/6_1_fill.odb
write_sdc $results/6_1_fill.sdc

# change lists
set refill {}
foreach inst [$block getInsts] {
    if {[string match ECO_FILLER_* [$inst getName]]} {
        lappend refill [$inst getName]
    }
}
proc violations_in {file_name} {
    set report [open $file_name]
    set text [read $report]
    close $report
    set count [regexp -all -line {^\s*violation type} $text]
    if {!$count && [string trim $text] ne ""} {
        error "eco: unread lines in $file_name"
    }
    return $count
}
set route_violations [violations_in $reports/eco_route_drc.rpt]
set final_violations [violations_in $reports/eco_drc.rpt]
set out [open $reports/eco_changes.txt w]
puts $out "constant compare: [format 0x%02x [lindex $matches 0]], root net [$root getName]"
puts $out "cells added: [llength $added_cells]"
foreach inst $added_cells {
    puts $out "  [$inst getName] [[$inst getMaster] getName] [lmap value [$inst getLocation] { ord::dbu_to_microns $value }]"
}
puts $out "logic cells removed: [llength $removed_names]"
foreach entry $removed_names {
    puts $out "  [join $entry { }]"
}
puts $out "fill cells removed: [llength $removed_fill]"
foreach entry $removed_fill {
    puts $out "  [join $entry { }]"
}
puts $out "fill cells added: [llength $refill]"
puts $out "nets rerouted: [llength $touched_nets]"
foreach name [lsort $touched_names] {
    puts $out "  $name"
}
puts $out "other nets changed by the router: [llength $neighbours]"
foreach name $neighbours {
    puts $out "  $name"
}
puts $out "nets removed: [llength $removed_nets]"
foreach name $removed_nets {
    puts $out "  $name"
}
puts $out "new cells moved by legalisation: $moved"
puts $out "placement check: no faults after placement and after fill"
puts $out "router violations: $route_violations at the end of detailed route, $final_violations in the filled layout"
close $out

# Removed logic cells and displaced spacers are listed apart, because the frozen check counts only
# the first.
set out [open $reports/eco_removed_logic.txt w]
foreach entry $removed_names {
    puts $out [lindex $entry 0]
}
close $out
set out [open $reports/eco_removed_fill.txt w]
foreach entry $removed_fill {
    puts $out [lindex $entry 0]
}
close $out
