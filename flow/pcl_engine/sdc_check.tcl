# strict constraints
# The constraints are read once more with queries that stop at an empty match, so that a name
# which matches nothing fails the flow instead of warning. The timer must then find every
# endpoint constrained.
set sdc [file normalize [file join [file dirname [info script]] ../../constraints/pcl_engine.sdc]]
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [list ::loose_QUERY {*}$args]]
        if {![llength $found]} {
            error "sdc_check: QUERY $args matches nothing"
        }
        return $found
    }]
}
set failed [catch {read_sdc $sdc} message]
foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
}
if {$failed} {
    error $message
}

if {![check_setup -verbose]} {
    error "sdc_check: check_setup found unconstrained or unclocked logic"
}
