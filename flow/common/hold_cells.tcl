set ::hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc hold_misses {margin} {
    set misses {}
    foreach path [find_timing_paths -path_delay min -scenes fast -slack_max $margin \
            -group_path_count 100000 -endpoint_path_count 1] {
        lappend misses [list [get_property $path endpoint] [get_property $path slack]]
    }
    return $misses
}

proc hold_kind {pin} {
    set name [get_full_name $pin]
    if {[regexp {^u_engine\d+/scan_in\[\d+\]$} $name]} {
        return boundary
    }
    if {[regexp {/SI$} $name]} {
        return scan
    }
    if {[regexp {_scan_mux/A2$} $name]} {
        return scan
    }
    if {[regexp {/(RESETN|SETN)$} $name]} {
        return reset
    }
    return other
}

proc pin_slack_min {pin} {
    set paths [find_timing_paths -to $pin -path_delay min -scenes fast -group_path_count 1]
    if {![llength $paths]} {
        return 1e30
    }
    get_property [lindex $paths 0] slack
}

proc driver_inst {pin} {
    set block [ord::get_db_block]
    set iterm [$block findITerm [get_full_name $pin]]
    set net [$iterm getNet]
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return NULL
}

# scan hops
# A hop that misses gets one delay cell at its scan input, the smallest that holds it. Hops into
# an engine's chain (kind boundary) take a margin of their own.
proc hold_scan_cells {margin report {kind scan}} {
    global hold_delay_cells
    set pins {}
    foreach miss [hold_misses $margin] {
        lassign $miss pin slack
        if {[hold_kind $pin] eq $kind} {
            lappend pins $pin
        }
    }
    set cells {}
    foreach pin $pins {
        insert_buffer -buffer_cell [lindex $hold_delay_cells 0] -load_pins $pin \
            -buffer_name hold_$kind -net_name hold_$kind
        lappend cells [list $pin [driver_inst $pin]]
    }
    estimate_parasitics -placement
    # each cell grows until its hop holds, one step at a time
    set left $cells
    for {set size 1} {$size < [llength $hold_delay_cells] && [llength $left]} {incr size} {
        set still {}
        foreach entry $left {
            lassign $entry pin inst
            if {[pin_slack_min $pin] < $margin} {
                replace_cell [get_cells [$inst getName]] [lindex $hold_delay_cells $size]
                lappend still $entry
            }
        }
        estimate_parasitics -placement
        set left $still
    }
    set short 0
    foreach entry $left {
        if {[pin_slack_min [lindex $entry 0]] < $margin} {
            incr short
        }
    }
    puts $report [format "%s hops: %d missed the margin of %.1f ps, one delay cell each; %d still short" \
        $kind [llength $pins] $margin $short]
    return [llength $pins]
}

# reset removal
# A removal miss at the reset pins is mended once, by delay cells at the root of the reset
# distribution, which every reset pin shares.
proc reset_worst {margin} {
    set worst 1e30
    set pins {}
    foreach miss [hold_misses $margin] {
        lassign $miss pin slack
        if {[hold_kind $pin] eq "reset"} {
            lappend pins $pin
            set worst [expr {min($worst, $slack)}]
        }
    }
    list $worst $pins
}

proc hold_reset_cells {margin root_net report} {
    global hold_delay_cells
    lassign [reset_worst $margin] worst pins
    puts $report [format "reset removal: %d pins under the margin, worst %.1f ps" [llength $pins] \
        [expr {[llength $pins] ? $worst : 0.0}]]
    set added 0
    set net $root_net
    while {[llength $pins] && $added < 8} {
        insert_buffer -buffer_cell [lindex $hold_delay_cells end] -net [get_nets $net] \
            -buffer_name hold_reset -net_name hold_reset
        incr added
        estimate_parasitics -placement
        lassign [reset_worst $margin] worst pins
        puts $report [format "reset removal: %d delay cells at the root, %d pins under the margin, worst %.1f ps" \
            $added [llength $pins] [expr {[llength $pins] ? $worst : 0.0}]]
    }
    return $added
}
