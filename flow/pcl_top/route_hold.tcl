# hold of the long inputs
# The estimate counts long wires up to 35.6 ps faster than extraction does, so the ring inputs and
# the scan inputs whose first register lies over 150 um away are held to 45 ps after global route.
set margin 45.0
set hold_cell HB1xp67_ASAP7_75t_R
set long_reach 150.0
set block [ord::get_db_block]
set long_inputs [get_ports {ring_in_valid ring_in_data* ring_node_address*}]
set long_scan {}
for {set chain 0} {$chain < 17} {incr chain} {
    set port [$block findBTerm scan_in\[$chain\]]
    set paths [find_timing_paths -from [get_ports scan_in\[$chain\]] -path_delay min -scenes fast -group_path_count 1]
    if {![llength $paths]} {
        error "route_hold: no path from scan_in\[$chain\]"
    }
    set endpoint [[ord::get_db_block] findITerm [get_full_name [get_property [lindex $paths 0] endpoint]]]
    lassign [[$endpoint getInst] getLocation] x y
    set box [$port getBBox]
    set reach [expr {abs([ord::dbu_to_microns [expr {$x - [$box xMin]}]]) + abs([ord::dbu_to_microns [expr {$y - [$box yMin]}]])}]
    if {$reach > $long_reach} {
        lappend long_scan scan_in\[$chain\]
    }
}
puts "route_hold: long scan inputs [llength $long_scan]: $long_scan"
if {[llength $long_scan]} {
    set long_inputs [concat $long_inputs [get_ports $long_scan]]
}

global_route -start_incremental
set added 0
for {set round 0} {$round < 4} {incr round} {
    set ends {}
    foreach path [find_timing_paths -from $long_inputs -path_delay min -scenes fast -slack_max $margin \
            -group_path_count 1000 -endpoint_path_count 1] {
        lappend ends [get_property $path endpoint]
    }
    if {$ends eq {}} break
    foreach end $ends {
        insert_buffer -buffer_cell $hold_cell -load_pins $end -buffer_name hold_long -net_name hold_long
        incr added
    }
    estimate_parasitics -global_routing
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "route_hold: $added hold cells on the ring and long scan inputs"

source [file join [file dirname [info script]] route_report.tcl]
