# hold of far inputs
# The global route's estimate counts a long input wire slower than extraction does: up to 11.5 ps
# on inputs 50 to 150 um from their registers, which the general margin covers, and up to 27.4 ps
# on the ring inputs, 165 um away. A path from a port to a register more than 150 um away is held
# to a margin of 28 ps by hold cells ahead of the register.
set far 150.0
set margin 28.0
set hold_cell HB1xp67_ASAP7_75t_R

proc port_distance {port pin} {
    set block [ord::get_db_block]
    set box [[$block findBTerm [get_full_name $port]] getBBox]
    set inst [[$block findITerm [get_full_name $pin]] getInst]
    lassign [$inst getLocation] x y
    return [expr {(abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)) \
        / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

global_route -start_incremental
set added 0
for {set round 0} {$round < 4} {incr round} {
    set ends {}
    foreach path [find_timing_paths -from [all_inputs] -path_delay min -scenes fast -slack_max $margin \
            -group_path_count 1000 -endpoint_path_count 1] {
        set end [get_property $path endpoint]
        if {[port_distance [get_property $path startpoint] $end] > $far} {
            lappend ends $end
        }
    }
    if {$ends eq {}} break
    foreach end $ends {
        insert_buffer -buffer_cell $hold_cell -load_pins $end -buffer_name hold_far -net_name hold_far
        incr added
    }
    estimate_parasitics -global_routing
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "route_hold: $added hold cells on far inputs"

source [file join [file dirname [info script]] route_report.tcl]
