proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc is_port_name {name} {
    expr {[string first / $name] < 0}
}

proc master_of {pin} {
    get_property [get_cells -of_objects $pin] ref_name
}

proc clock_pin_of {pin} {
    set cell [get_cells -of_objects $pin]
    foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $candidate is_clock]} {
            return $candidate
        }
    }
    return ""
}

# mid arrival, as the mean-arrival reference counts it
proc mid_arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc clock_net_of {pin} {
    get_full_name [get_nets -of_objects $pin]
}

# worst hold path at every endpoint
proc dump_endpoints {path args} {
    set out [open $path w]
    puts $out [join {endpoint master start start_master slack start_clock end_clock} "\t"]
    foreach end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint {*}$args] {
        set endpoint [get_property $end endpoint]
        set start [get_full_name [get_property $end startpoint]]
        set start_clock -
        set start_master port
        if {![is_port_name $start]} {
            set start_clock [format %.2f [mid_arrival [get_property $end startpoint]]]
            set start_master [master_of [get_property $end startpoint]]
        }
        set end_clock -
        set end_master port
        if {![is_port_name [get_full_name $endpoint]]} {
            set end_master [master_of $endpoint]
            set capture [clock_pin_of $endpoint]
            if {$capture ne ""} {
                set end_clock [format %.2f [mid_arrival $capture]]
            }
        }
        puts $out [join [list [get_full_name $endpoint] $end_master $start $start_master \
            [format %.2f [get_property $end slack]] $start_clock $end_clock] "\t"]
    }
    close $out
}

proc is_repeater {cell} {
    regexp {^(BUF|HB)} [get_property $cell ref_name]
}

proc output_of {cell} {
    lindex [get_pins -of_objects $cell -filter "direction == output"] 0
}

# sink pins behind a hold buffer, through further buffers and delay cells
proc hold_sinks {cell} {
    set sinks {}
    set queue [list $cell]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set net [get_nets -quiet -of_objects [output_of $current]]
        if {$net eq ""} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set loader [get_cells -of_objects $load]
            set name [get_full_name $loader]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            if {[is_repeater $loader]} {
                lappend queue $loader
            } else {
                lappend sinks $load
            }
        }
        foreach load [get_ports -quiet -of_objects $net -filter "direction == output"] {
            lappend sinks $load
        }
    }
    return $sinks
}

# hold buffers and the protected sinks, each with the worst hold path through it
proc dump_hold_buffers {path pattern} {
    set out [open $path w]
    puts $out [join {buffer master sink sink_master endpoint end_master start slack start_clock end_clock} "\t"]
    # a hold buffer: a cell whose name matches the pattern, or any delay cell, as the hold-buffer
    # check counts them
    foreach cell [get_cells -quiet *] {
        set name [get_full_name $cell]
        if {![regexp $pattern [lindex [split $name /] end]] && ![regexp {^HB[0-9]xp67} [get_property $cell ref_name]]} {
            continue
        }
        foreach sink [hold_sinks $cell] {
            set sink_name [get_full_name $sink]
            set sink_master port
            if {![is_port_name $sink_name] || [llength [split $sink_name /]] > 1} {
                catch {set sink_master [master_of $sink]}
            }
            set ends [find_timing_paths -through $sink -path_delay min -group_path_count 1 -endpoint_path_count 1]
            if {![llength $ends]} {
                puts $out [join [list $name [get_property $cell ref_name] $sink_name $sink_master - - - - - -] "\t"]
                continue
            }
            set end [lindex $ends 0]
            set endpoint [get_property $end endpoint]
            set start [get_full_name [get_property $end startpoint]]
            set start_clock -
            if {![is_port_name $start]} {
                set start_clock [format %.2f [mid_arrival [get_property $end startpoint]]]
            }
            set end_clock -
            set end_master port
            if {![is_port_name [get_full_name $endpoint]]} {
                set end_master [master_of $endpoint]
                set capture [clock_pin_of $endpoint]
                if {$capture ne ""} {
                    set end_clock [format %.2f [mid_arrival $capture]]
                }
            }
            puts $out [join [list $name [get_property $cell ref_name] $sink_name $sink_master \
                [get_full_name $endpoint] $end_master $start [format %.2f [get_property $end slack]] \
                $start_clock $end_clock] "\t"]
        }
    }
    close $out
}

# clock pins of every register and bank, with the net that clocks them
proc dump_clock_pins {path} {
    set out [open $path w]
    puts $out [join {pin master net driver early late} "\t"]
    foreach pin [all_registers -clock_pins] {
        set net [get_nets -quiet -of_objects $pin]
        set driver -
        set net_name -
        if {$net ne ""} {
            set net_name [get_full_name $net]
            set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $drivers]} {
                set driver [get_full_name [lindex $drivers 0]]
            }
        }
        puts $out [join [list [get_full_name $pin] [master_of $pin] $net_name $driver \
            [format %.2f [get_property $pin arrival_min_rise]] [format %.2f [get_property $pin arrival_max_rise]]] "\t"]
    }
    close $out
}

# centre of a pin or port in microns
proc pin_centre {name} {
    set block [ord::get_db_block]
    if {[is_port_name $name]} {
        set box [[$block findBTerm $name] getBBox]
    } else {
        set box [[$block findITerm $name] getBBox]
    }
    set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}

# port to the endpoint's cell origin, the distance that the flow's far-input rule measures
proc port_distance {port pin} {
    set block [ord::get_db_block]
    lassign [pin_centre $port] x0 y0
    lassign [[[$block findITerm $pin] getInst] getLocation] x1 y1
    set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    expr {abs($x1 / $micron - $x0) + abs($y1 / $micron - $y0)}
}

# worst hold path at every endpoint, with the arrival at its start and end, whether it passes a scan
# input, the port distance and the sum of the driver-to-load distances along the path
proc dump_top_endpoints {path} {
    set out [open $path w]
    puts $out [join {endpoint master start start_master slack launch arrival scan distance length} "\t"]
    foreach end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint] {
        set endpoint [get_full_name [get_property $end endpoint]]
        set start [get_full_name [get_property $end startpoint]]
        set start_master port
        if {![is_port_name $start]} {
            set start_master [master_of [get_property $end startpoint]]
        }
        set end_master port
        if {![is_port_name $endpoint]} {
            set end_master [master_of [get_property $end endpoint]]
        }
        set points [get_property $end points]
        set pins [lmap point $points {get_full_name [get_property $point pin]}]
        set scan [expr {[string match */SI $endpoint] || [lsearch -glob $pins *_scan_mux/A2] >= 0}]
        set length 0.0
        foreach from [lrange $pins 0 end-1] to [lrange $pins 1 end] {
            if {$from eq $to} {
                continue
            }
            if {![is_port_name $from] && ![is_port_name $to]
                    && [file dirname $from] eq [file dirname $to]} {
                continue
            }
            lassign [pin_centre $from] x0 y0
            lassign [pin_centre $to] x1 y1
            set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        set distance -
        if {[is_port_name $start] && ![is_port_name $endpoint]} {
            set distance [format %.1f [port_distance $start $endpoint]]
        }
        puts $out [join [list $endpoint $end_master $start $start_master [format %.2f [get_property $end slack]] \
            [format %.2f [get_property [lindex $points 0] arrival]] [format %.2f [get_property [lindex $points end] arrival]] \
            $scan $distance [format %.1f $length]] "\t"]
    }
    close $out
}
