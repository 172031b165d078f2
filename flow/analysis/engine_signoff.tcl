source [file join [file dirname [info script]] hold_common.tcl]

set out [setting ANALYSIS_OUT]
file mkdir $out

# design
foreach library [setting ANALYSIS_LIBS] {
    read_liberty $library
}
read_db [setting ANALYSIS_ENGINE_ODB]
read_spef [setting ANALYSIS_ENGINE_SPEF]
set ::clock_tree_built 1
read_sdc [setting ANALYSIS_ENGINE_SDC]
set_propagated_clock [all_clocks]

# The SDC's set_load comes after the parasitics, so they are read again.
read_spef [setting ANALYSIS_ENGINE_SPEF]
report_parasitic_annotation
puts "worst hold, extracted: [worst_slack -min]"

# endpoints, hold buffers and clock pins
dump_endpoints $out/signoff.tsv
dump_hold_buffers $out/hold_buffers.tsv {^hold}
dump_clock_pins $out/clock_pins.tsv

# scan multiplexer inputs ahead of the asynchronous flops
set stream [open $out/scan_mux.tsv w]
puts $stream [join {pin start slack start_clock end_clock} "\t"]
foreach pin [get_pins -quiet *_scan_mux/A2] {
    set ends [find_timing_paths -through $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        puts $stream [join [list [get_full_name $pin] - - - -] "\t"]
        continue
    }
    set end [lindex $ends 0]
    set start [get_property $end startpoint]
    set start_clock -
    if {![is_port_name [get_full_name $start]]} {
        set start_clock [format %.2f [mid_arrival $start]]
    }
    set capture [clock_pin_of [get_property $end endpoint]]
    puts $stream [join [list [get_full_name $pin] [get_full_name $start] [format %.2f [get_property $end slack]] \
        $start_clock [format %.2f [mid_arrival $capture]]] "\t"]
}
close $stream

# reset distribution
# Every asynchronous pin with the cells between it and the port, the fan-out of its own net and the
# distance from its driver.
set block [ord::get_db_block]
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
}
set stream [open $out/reset_pins.tsv w]
puts $stream [join {pin driver driver_master fanout distance chain slack} "\t"]
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ DFFASRHQN*" *] -filter "name == RESETN || name == SETN"] {
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    if {$net_name in {VDD VSS} || [string match *TIE* $net_name]} {
        continue
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    set chain {}
    set driver_name -
    set driver_master port
    set distance -
    if {[llength $drivers]} {
        set driver [lindex $drivers 0]
        set driver_name [get_full_name $driver]
        set driver_master [master_of $driver]
        lassign [centre [$block findInst [get_full_name [get_cells -of_objects $driver]]]] x0 y0
        lassign [centre [$block findInst [get_full_name [get_cells -of_objects $pin]]]] x1 y1
        set distance [format %.1f [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
        set cell [get_cells -of_objects $driver]
        while {1} {
            lappend chain "[get_full_name $cell]([get_property $cell ref_name])"
            set inputs [get_pins -of_objects $cell -filter "direction == input"]
            if {[llength $inputs] != 1} break
            set up [get_pins -quiet -of_objects [get_nets -of_objects $inputs] -filter "direction == output"]
            if {![llength $up]} {
                lappend chain [get_full_name [get_ports -of_objects [get_nets -of_objects $inputs]]]
                break
            }
            set cell [get_cells -of_objects [lindex $up 0]]
        }
    }
    set slack [get_property $pin slack_min]
    puts $stream [join [list [get_full_name $pin] $driver_name $driver_master $fanout $distance [join $chain " < "] \
        [format %.2f $slack]] "\t"]
}
close $stream

# scan chains, by the scan input each flop takes
# The chains tap QN after the flop's own inverter where there is one, so inverters are followed too.
proc chain_sinks {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set loader [get_cells -of_objects $load]
            if {[regexp {^(BUF|HB|INV)} [get_property $loader ref_name]]} {
                lappend queue [get_nets -of_objects [output_of $loader]]
            } else {
                lappend sinks $load
            }
        }
    }
    return $sinks
}
proc scan_successor {net} {
    foreach sink [chain_sinks $net] {
        set name [get_full_name $sink]
        if {[string match */SI $name] || [string match *_scan_mux/A2 $name]} {
            return $sink
        }
    }
    return ""
}
set stream [open $out/chains.tsv w]
puts $stream [join {port flops last} "\t"]
foreach port [get_ports scan_in*] {
    set count 0
    set last -
    set sink [scan_successor [get_nets -of_objects $port]]
    while {$sink ne "" && $count < 100000} {
        incr count
        set flop [get_cells -of_objects $sink]
        if {[string match *_scan_mux/A2 [get_full_name $sink]]} {
            set flop [get_cells -of_objects [lindex [chain_sinks [get_nets -of_objects [output_of $flop]]] 0]]
        }
        set last [get_full_name $flop]
        set sink [scan_successor [get_nets -of_objects [output_of $flop]]]
    }
    puts $stream [join [list [get_full_name $port] $count $last] "\t"]
}
close $stream
