source [file join [file dirname [info script]] hold_common.tcl]

set out [setting TRACE_OUT]
file mkdir $out

# design, with the engines as their timing views
foreach library [setting TRACE_LIBS] {
    read_liberty $library
}
read_db [setting TRACE_ODB]
read_spef [setting TRACE_SPEF]
set ::clock_tree_built 1
foreach file [setting TRACE_SDC] {
    read_sdc $file
}
set_propagated_clock [all_clocks]

# The SDC's set_load comes after the parasitics, so they are read again.
read_spef [setting TRACE_SPEF]
report_parasitic_annotation

set block [ord::get_db_block]
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# path end methods give seconds and farads
proc ps {seconds} {
    format %.2f [expr {$seconds * 1e12}]
}

proc fixed {value} {
    format %.2f $value
}

proc origin_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the layout"
    }
    lassign [$inst getLocation] x y
    list [expr {$x / $::micron}] [expr {$y / $::micron}]
}

proc is_hold_cell {cell} {
    expr {[regexp {^hold} [get_full_name $cell]] || [regexp {^HB[0-9]xp67} [get_property $cell ref_name]]}
}

proc pin_slew {pin edge} {
    get_property $pin [expr {$edge eq "^" ? "slew_max_rise" : "slew_max_fall"}]
}

# spare and ID cells, to measure how near each path cell stands to them
set spare_points {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [string match u_ring_node.gen_id* [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend spare_points [list [expr {$x / $micron}] [expr {$y / $micron}]]
    }
}
puts "spare and ID cells in the layout: [llength $spare_points]"

proc nearest_spare {x y} {
    if {![llength $::spare_points]} {
        return -
    }
    set best 1e30
    foreach point $::spare_points {
        lassign $point px py
        set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
    }
    format %.1f $best
}

# length, capacitance and fanout of the net on a pin or port
proc net_figures {pin} {
    set net [get_nets -of_objects $pin]
    if {$net eq ""} {
        error "[get_full_name $pin] has no net"
    }
    set name [get_full_name $net]
    set dbnet [[ord::get_db_block] findNet $name]
    if {$dbnet eq "NULL"} {
        error "net $name is not in the layout"
    }
    set length unrouted
    set wire [$dbnet getWire]
    if {$wire ne "NULL"} {
        set length [format %.1f [expr {[$wire getLength] / $::micron}]]
    }
    set scene [sta::cmd_scene]
    set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr fanout [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    list $name $fanout $length [format %.2f [expr {[$net wire_capacitance $scene max] * 1e15}]] \
        [format %.2f [expr {[$net capacitance $scene max] * 1e15}]]
}

# data path, one row for the port, each cell and the endpoint
proc stage_rows {end} {
    set points [get_property $end points]
    set rows {}
    set count [llength $points]
    for {set index 0} {$index < $count} {incr index} {
        set point [lindex $points $index]
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        set arrival [get_property $point arrival]
        set edge [$point edge]
        set last [expr {$index == $count - 1}]
        if {$index == 0 && [is_port_name $name]} {
            lassign [pin_centre $name] x y
            set master port
            set hold no
            set wire_in -
            set cell_delay -
        } elseif {$last} {
            if {[is_port_name $name]} {
                lassign [pin_centre $name] x y
                set master port
            } else {
                set cell [get_cells -of_objects $pin]
                lassign [origin_of [get_full_name $cell]] x y
                set master [get_property $cell ref_name]
            }
            set hold no
            set wire_in [fixed [expr {$arrival - [get_property [lindex $points $index-1] arrival]}]]
            set cell_delay -
        } elseif {[get_property $pin direction] eq "output"} {
            set cell [get_cells -of_objects $pin]
            lassign [origin_of [get_full_name $cell]] x y
            set master [get_property $cell ref_name]
            set hold [expr {[is_hold_cell $cell] ? "yes" : "no"}]
            set input [lindex $points $index-1]
            set cell_delay [fixed [expr {$arrival - [get_property $input arrival]}]]
            set wire_in -
            if {$index >= 2} {
                set wire_in [fixed [expr {[get_property $input arrival] - [get_property [lindex $points $index-2] arrival]}]]
            }
        } else {
            continue
        }
        lassign {- - - - - -} net fanout length wire_cap total_cap hop
        if {!$last} {
            lassign [net_figures $pin] net fanout length wire_cap total_cap
            set next [get_full_name [get_property [lindex $points $index+1] pin]]
            lassign [pin_centre $name] x0 y0
            lassign [pin_centre $next] x1 y1
            set hop [format %.1f [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
        }
        lappend rows [list $name $master [format %.2f $x] [format %.2f $y] $hold $edge $wire_in $cell_delay \
            [fixed $arrival] [fixed [pin_slew $pin $edge]] $net $fanout $length $wire_cap $total_cap $hop \
            [nearest_spare $x $y]]
    }
    return $rows
}

set stage_header {pin master x_um y_um hold edge wire_in_ps cell_ps arrival_ps slew_ps net fanout length_um \
    wire_cap_ff total_cap_ff hop_um nearest_spare_um}

# clock path from the clock port to a register's clock pin, rising edge, early and late
proc clock_rows {pins} {
    set rows {}
    set previous ""
    foreach pin [lreverse $pins] {
        set name [get_full_name $pin]
        set kind [get_property $pin direction]
        if {[is_port_name $name]} {
            lassign [pin_centre $name] x y
            set master port
        } else {
            set cell [get_cells -of_objects $pin]
            lassign [origin_of [get_full_name $cell]] x y
            set master [get_property $cell ref_name]
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        set step -
        if {$previous ne ""} {
            set step [fixed [expr {$late - $previous}]]
        }
        set previous $late
        lassign {- - - - -} net fanout length wire_cap total_cap
        if {$kind eq "output" || ([is_port_name $name] && $kind eq "input")} {
            lassign [net_figures $pin] net fanout length wire_cap total_cap
        }
        lappend rows [list $name $master [format %.2f $x] [format %.2f $y] [fixed $early] [fixed $late] $step \
            [fixed [get_property $pin slew_max_rise]] $net $fanout $length $wire_cap $total_cap]
    }
    return $rows
}

set clock_header {pin master x_um y_um early_ps late_ps late_step_ps slew_ps net fanout length_um wire_cap_ff \
    total_cap_ff}

proc write_table {path header rows} {
    set file [open $path w]
    puts $file [join $header "\t"]
    foreach row $rows {
        puts $file [join $row "\t"]
    }
    close $file
}

# the register that the input budgets count from, and its clock path
set reference [at_mean_arrival clk]
if {[lsearch $reference -reference_pin] < 0} {
    error "the SDC gives clk no reference register"
}
set reference_pin [lindex $reference [lsearch $reference -reference_pin]+1]
set reference_name [get_full_name $reference_pin]
set reference_ends [find_timing_paths -to [get_cells -of_objects $reference_pin] -path_delay max -group_path_count 1]
if {![llength $reference_ends]} {
    error "no timed path ends at the reference register $reference_name"
}
write_table $out/launch_clock.tsv $clock_header [clock_rows [[[lindex $reference_ends 0] target_clk_path] pins]]
set reference_late [get_property $reference_pin arrival_max_rise]
puts [format "reference register %s, late arrival %.2f ps" $reference_name $reference_late]

# figures of one setup path, with its report, stage table and capture clock table
proc trace_path {end tag {through {}}} {
    with_output_to_variable text [list report_checks -from [get_property $end startpoint] \
        -to [get_property $end endpoint] {*}$through -path_delay max -format full_clock_expanded \
        -fields {slew cap input_pins nets fanout} -digits 2]
    set file [open $::out/${tag}_path.txt w]
    puts $file $text
    close $file

    set rows [stage_rows $end]
    write_table $::out/${tag}_cells.tsv $::stage_header $rows
    set capture_pins [[$end target_clk_path] pins]
    write_table $::out/${tag}_capture_clock.tsv $::clock_header [clock_rows $capture_pins]

    set start [get_full_name [get_property $end startpoint]]
    set endpoint [get_full_name [get_property $end endpoint]]
    set points [get_property $end points]
    set first [get_property [lindex $points 0] arrival]
    set arrival [get_property [lindex $points end] arrival]

    set input_delay -
    set launch -
    if {[is_port_name $start]} {
        if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+input external delay} $text -> input_delay]} {
            error "$tag: no input external delay in the report of $start"
        }
        set launch $::reference_late
    } else {
        set launch [get_property [get_property $end startpoint] arrival_max_rise]
    }

    set capture_arrival [expr {[$end target_clk_arrival] * 1e12}]
    set capture_latency [expr {$capture_arrival - [$end target_clk_time] * 1e12}]
    set setup [expr {[$end margin] * 1e12}]
    set required [expr {[$end data_required_time] * 1e12}]
    set crpr [expr {[$end crpr] * 1e12}]
    set uncertainty [expr {$capture_arrival + $crpr - $setup - $required}]
    set clock_pin [get_full_name [lindex $capture_pins 0]]

    set hold_count 0
    set hold_delay 0.0
    set wire_delay 0.0
    set cell_delay 0.0
    set length 0.0
    foreach row $rows {
        lassign $row pin master x y hold edge wire cell
        if {$wire ne "-"} {
            set wire_delay [expr {$wire_delay + $wire}]
        }
        if {$cell ne "-"} {
            set cell_delay [expr {$cell_delay + $cell}]
        }
        if {$hold eq "yes"} {
            incr hold_count
            set hold_delay [expr {$hold_delay + $cell}]
        }
        set hop [lindex $row 15]
        if {$hop ne "-"} {
            set length [expr {$length + $hop}]
        }
    }
    set distance -
    if {[is_port_name $start]} {
        set distance [format %.1f [port_distance $start $endpoint]]
    }

    set summary [open $::out/${tag}_summary.txt w]
    foreach {label value} [list \
            startpoint $start \
            endpoint $endpoint \
            "slack ps" [fixed [get_property $end slack]] \
            "launch clock ps" [fixed $launch] \
            "input delay ps" $input_delay \
            "path start ps" [fixed $first] \
            "data arrival ps" [fixed $arrival] \
            "data path ps" [fixed [expr {$arrival - $first}]] \
            "cell delay ps" [fixed $cell_delay] \
            "wire delay ps" [fixed $wire_delay] \
            "hold cells" $hold_count \
            "hold cell delay ps" [fixed $hold_delay] \
            "capture clock pin" $clock_pin \
            "capture clock ps" [fixed $capture_latency] \
            "clock uncertainty ps" [fixed $uncertainty] \
            "reconvergence ps" [fixed $crpr] \
            "setup time ps" [fixed $setup] \
            "required ps" [fixed $required] \
            "port to register um" $distance \
            "pin to pin um" [format %.1f $length]] {
        puts $summary [format "%-22s %s" $label $value]
        puts [format "%s: %-22s %s" $tag $label $value]
    }

    # hold cells' places
    foreach row $rows {
        lassign $row pin master x y hold edge wire cell arrival slew net fanout length wire_cap total_cap hop spare
        if {$hold eq "yes"} {
            set line [format "hold cell %s %s at %s %s um, %s ps, drives %s um to %s loads, next pin %s um away, nearest spare %s um" \
                [file dirname $pin] $master $x $y $cell $length $fanout $hop $spare]
            puts $summary $line
            puts "$tag: $line"
        }
    }
    close $summary
}

# named path
set from [get_ports -quiet [setting TRACE_FROM]]
set to [get_cells -quiet [setting TRACE_TO]]
if {![llength $from] || ![llength $to]} {
    error "no port [setting TRACE_FROM] or no register [setting TRACE_TO]"
}
# A cell to pass through picks one branch of the named path, since cell names differ between layouts.
set through {}
if {[info exists ::env(TRACE_THROUGH)] && [string trim $::env(TRACE_THROUGH)] ne ""} {
    set cells [get_cells -quiet $::env(TRACE_THROUGH)]
    if {![llength $cells]} {
        error "no cell $::env(TRACE_THROUGH)"
    }
    set through [list -through $cells]
}
set named [find_timing_paths -from $from -to $to {*}$through -path_delay max -group_path_count 1]
if {![llength $named]} {
    error "no setup path from [setting TRACE_FROM] to [setting TRACE_TO] $through"
}
trace_path [lindex $named 0] named $through

# the worst of the class, and every endpoint of the class with its worst path
set class_from [get_ports -quiet [setting TRACE_CLASS_FROM]]
set class_to [get_cells -quiet [setting TRACE_CLASS_TO]]
if {![llength $class_from] || ![llength $class_to]} {
    error "no port [setting TRACE_CLASS_FROM] or no register [setting TRACE_CLASS_TO]"
}
set class [find_timing_paths -from $class_from -to $class_to -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
if {![llength $class]} {
    error "no setup path from [setting TRACE_CLASS_FROM] to [setting TRACE_CLASS_TO]"
}
trace_path [lindex $class 0] worst

set rows {}
foreach end $class {
    set start [get_full_name [get_property $end startpoint]]
    set endpoint [get_full_name [get_property $end endpoint]]
    set points [get_property $end points]
    set hold_count 0
    set hold_delay 0.0
    set trailing_count 0
    set trailing_delay 0.0
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        if {$previous ne "" && ![is_port_name [get_full_name $pin]] && [get_property $pin direction] eq "output"} {
            set delay [expr {[get_property $point arrival] - $previous}]
            if {[is_hold_cell [get_cells -of_objects $pin]]} {
                incr hold_count
                set hold_delay [expr {$hold_delay + $delay}]
                incr trailing_count
                set trailing_delay [expr {$trailing_delay + $delay}]
            } else {
                set trailing_count 0
                set trailing_delay 0.0
            }
        }
        set previous [get_property $point arrival]
    }
    set distance -
    if {[is_port_name $start]} {
        set distance [format %.1f [port_distance $start $endpoint]]
    }
    lappend rows [list $endpoint $start [fixed [get_property $end slack]] \
        [fixed [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]] \
        $hold_count [fixed $hold_delay] $trailing_count [fixed $trailing_delay] \
        [ps [expr {[$end target_clk_arrival] - [$end target_clk_time]}]] $distance]
}
# Trailing hold cells stand between the last logic cell and the register, so every path into it
# passes them.
write_table $out/class.tsv {endpoint start slack_ps data_path_ps hold_cells hold_ps trailing_hold_cells \
    trailing_hold_ps capture_clock_ps port_to_register_um} $rows
set trailing 0
foreach row $rows {
    if {[lindex $row 6] > 0} {
        incr trailing
    }
}
puts "class: [llength $rows] endpoints, worst [lindex $rows 0 2] ps at [lindex $rows 0 0]; $trailing with hold cells at the register"
