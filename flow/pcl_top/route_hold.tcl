# hold of the ring inputs
# The global route's estimate counts the ring inputs' long wires faster than extraction does: by
# up to 27.4 ps on 1.1's top, and by at least 35.6 ps on a 1.2 trial (ring_in_data[5], held to
# 28 ps here and -7.6 ps after extraction). The ring inputs have 4 ns of setup budget, so every
# path from a ring input is held to a margin of 45 ps after global route, by hold cells ahead of
# its register. The clk inputs take the general margin.
set margin 45.0
set hold_cell HB1xp67_ASAP7_75t_R
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_node_address*}]

global_route -start_incremental
set added 0
for {set round 0} {$round < 4} {incr round} {
    set ends {}
    foreach path [find_timing_paths -from $ring_inputs -path_delay min -scenes fast -slack_max $margin \
            -group_path_count 1000 -endpoint_path_count 1] {
        lappend ends [get_property $path endpoint]
    }
    if {$ends eq {}} break
    foreach end $ends {
        insert_buffer -buffer_cell $hold_cell -load_pins $end -buffer_name hold_ring -net_name hold_ring
        incr added
    }
    estimate_parasitics -global_routing
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "route_hold: $added hold cells on the ring inputs"

source [file join [file dirname [info script]] route_report.tcl]
