set mode $::env(PORTS_MODE)
if {$mode ni {func shift}} {
    error "mode $mode is neither func nor shift"
}
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set out $::env(PORTS_OUT)
file mkdir [file dirname $out]
foreach library $::env(PORTS_LIBS) {
    read_liberty $library
}

if {$::env(PORTS_SETUP) eq "flat"} {
    read_verilog $::env(PORTS_ENGINE_NETLIST)
    read_verilog $::env(PORTS_TOP_NETLIST)
    link_design -hier pcl_top

    proc read_parasitics {} {
        read_spef $::env(PORTS_TOP_SPEF)
        foreach instance {u_engine0 u_engine1 u_engine2 u_engine3} {
            read_spef -path $instance $::env(PORTS_ENGINE_SPEF)
        }
    }
    read_parasitics
    foreach sdc $::env(PORTS_SDC) {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]

    # The SRAMs have a typical view only, and take the engine's 10% derate.
    set banks [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
    set_timing_derate -early 0.90 -cell_delay $banks
    set_timing_derate -late 1.10 -cell_delay $banks

    # a load set after the SPEF is timed wrongly until the SPEF is read again
    read_parasitics

    # Flat, the budgets count from a register inside the engines as well as the top's own.
    foreach clock {clk ring_clk} {
        set pin [lindex [at_mean_arrival $clock] end]
        set reference($clock) [list [get_full_name $pin] [get_property $pin arrival_min_rise] \
            [get_property $pin arrival_max_rise]]
    }
    set slew [get_property [get_ports clk] slew_max_rise]
} else {
    read_liberty $::env(PORTS_LIB)
    read_verilog $::env(PORTS_WRAPPER)
    link_design pcl_top_wrapper

    set period [expr {$mode eq "shift" ? 10000 : 1000}]
    create_clock -name clk -period $period [get_ports clk]
    create_clock -name ring_clk -period 10000 [get_ports ring_clk]
    foreach clock {clk ring_clk} {
        set_clock_uncertainty -setup 30 [get_clocks $clock]
        set_clock_uncertainty -hold 8 [get_clocks $clock]
    }

    # The model holds its clock insertion inside every arc, so the clocks stay propagated. Its
    # delay arcs and clock tree are written without derates and its checks with them, so the
    # top's derates go on cell delays alone, as the chip's constraints put them.
    set_propagated_clock [all_clocks]
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    if {$mode eq "shift"} {
        set_case_analysis 1 [get_ports scan_mode]
    } else {
        set_case_analysis 0 [get_ports {scan_mode scan_en}]
    }
    set_driving_cell -lib_cell $::env(PORTS_DRIVER) -pin Y [all_inputs]
    set_load 4 [all_outputs]

    # port reference
    # Each clock's reference register, early and late from the model's clock pin over the
    # model's slews. The budgets count from its arrival at the slew that the pin sees here.
    set clocks [open $::env(PORTS_CLOCKS)]
    foreach line [split [read $clocks] \n] {
        set fields [split $line \t]
        if {[llength $fields] == 5 && [lindex $fields 0] ne "clock"} {
            lassign $fields clock pin table_slew early late
            set register($clock) $pin
            lappend arrivals($clock) [list $table_slew $early $late]
        }
    }
    close $clocks
    foreach clock {clk ring_clk} {
        if {![info exists arrivals($clock)]} {
            error "$::env(PORTS_CLOCKS) has no reference arrival for $clock"
        }
        set pin [get_pins u_top/$clock]
        set pin_slew [get_property $pin slew_max_rise]
        set rows [lsort -real -index 0 $arrivals($clock)]
        if {$pin_slew > [lindex $rows end 0]} {
            error "slew $pin_slew at $clock lies beyond the reference table"
        }
        set below [lindex $rows 0]
        foreach row [lrange $rows 1 end] {
            if {[lindex $row 0] >= $pin_slew} {
                break
            }
            set below $row
        }
        set share [expr {($pin_slew - [lindex $below 0]) / ([lindex $row 0] - [lindex $below 0])}]
        foreach {side column} {early 1 late 2} {
            set latency($clock,$side) [expr {[lindex $below $column] + $share * ([lindex $row $column] - [lindex $below $column])}]
        }
        set reference($clock) [list $register($clock) \
            [expr {$latency($clock,early) + [get_property $pin arrival_min_rise]}] \
            [expr {$latency($clock,late) + [get_property $pin arrival_max_rise]}]]
    }
    set slew [get_property [get_ports clk] slew_max_rise]

    proc budget {direction clock max ports args} {
        upvar #0 latency latency
        set ports [get_ports $ports]
        set pin [get_pins u_top/$clock]
        if {$direction eq "input"} {
            set_input_delay -clock $clock -reference_pin $pin -max [expr {$max + $latency($clock,late)}] {*}$args $ports
            set_input_delay -clock $clock -reference_pin $pin -min $latency($clock,early) {*}$args $ports
        } else {
            set_output_delay -clock $clock -reference_pin $pin -max [expr {$max - $latency($clock,early)}] $ports
            set_output_delay -clock $clock -reference_pin $pin -min [expr {-$latency($clock,late)}] $ports
        }
    }
    budget input clk 500 {key_valid key_tuple* key_tag*}
    budget output clk 500 key_ready
    budget output clk 450 res_*
    budget input clk 400 {upd_valid upd_data* upd_addr* upd_ctrl*}
    budget output clk 400 upd_ready
    budget input ring_clk 4000 {ring_in_valid ring_in_data*}
    budget input ring_clk 4000 ring_node_address*
    budget output ring_clk 4000 {ring_out_valid ring_out_data*}
    # scan ports, 30% of their clock's period
    set scan_budget [expr {0.3 * $period}]
    if {$mode eq "shift"} {
        budget input clk $scan_budget scan_en
        budget input ring_clk 3000 scan_en -add_delay
    }
    budget input clk $scan_budget {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
        scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
        scan_in[15] scan_in[16]}
    budget output clk $scan_budget {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
        scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]
        scan_out[13] scan_out[14] scan_out[15] scan_out[16]}
    budget input ring_clk 3000 {scan_in[17]}
    budget output ring_clk 3000 {scan_out[17]}

    # resets, bounded to one core period as in the SDC
    set_input_delay -clock clk 0 [get_ports rst_n]
    set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
    set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
    set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
}

# port groups
# A group that PORTS_REQUIRED names must match ports. Any other group without ports is left
# out of the table.
set groups {
    key_in        from {key_valid key_tuple* key_tag*}
    key_ready     to   key_ready
    res           to   res_*
    upd_in        from {upd_valid upd_data* upd_addr* upd_ctrl*}
    upd_ready     to   upd_ready
    ring_in       from {ring_in_valid ring_in_data*}
    ring_out      to   {ring_out_valid ring_out_data*}
    ring_address  from ring_node_address*
    scan_in       from {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                        scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
                        scan_in[14] scan_in[15] scan_in[16]}
    scan_out      to   {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                        scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]
                        scan_out[13] scan_out[14] scan_out[15] scan_out[16]}
    ring_scan_in  from {scan_in[17]}
    ring_scan_out to   {scan_out[17]}
    resets        from {rst_n ring_rst_n}
    scan_enable   from scan_en
}
set required {}
if {[info exists ::env(PORTS_REQUIRED)]} {
    set required $::env(PORTS_REQUIRED)
}

# paths that end inside
# A path under a path delay exception ends inside the netlist where case analysis stops it, such
# as a raw reset at its bypass AND gate while scan_mode is held low in func. Such an end has no
# clock and no check: the chip's view cannot carry it, and it bounds nothing. The worst end of a
# search is taken among the ends with a clock or at a port, and each end left out is listed.
set internal {}
proc worst_end {args} {
    upvar #0 internal internal
    set ends [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
    if {![llength $ends] || [checked [lindex $ends 0]]} {
        return [lindex $ends 0]
    }
    set ends [find_timing_paths {*}$args -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] >= 1000} {
        error "worst_end: 1000 ends or more for $args, more than this search reads"
    }
    foreach end $ends {
        if {[checked $end]} {
            return $end
        }
        set name [get_full_name [get_property $end endpoint]]
        set start [get_full_name [get_property $end startpoint]]
        if {[lsearch -exact $internal [list $start $name]] < 0} {
            lappend internal [list $start $name]
            puts "left out, ends inside without a check: $start to $name, slack [format %.1f [get_property $end slack]]"
        }
    }
    return ""
}
proc checked {end} {
    if {[get_property $end endpoint_clock] ne ""} {
        return 1
    }
    return [llength [get_ports -quiet [get_full_name [get_property $end endpoint]]]]
}

set table [open $out w]
puts $table [join {group check slack port} "\t"]
foreach {group side patterns} $groups {
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} {
        if {$group in $required} {
            error "group $group matches no port"
        }
        puts "group $group matches no port, left out"
        continue
    }
    set point [expr {$side eq "from" ? "startpoint" : "endpoint"}]
    foreach {check delay} {setup max hold min} {
        set worst [worst_end -$side $ports -path_delay $delay]
        if {$worst ne ""} {
            puts $table [join [list $group $check [format %.1f [get_property $worst slack]] \
                [get_full_name [get_property $worst $point]]] "\t"]
            report_checks -$side $ports -path_delay $delay -format full_clock_expanded -digits 1
        } else {
            puts $table [join [list $group $check none -] "\t"]
        }

        # each port of the group
        foreach port $ports {
            set worst [worst_end -$side $port -path_delay $delay]
            set value none
            if {$worst ne ""} {
                set value [format %.1f [get_property $worst slack]]
            }
            puts $table [join [list port [get_full_name $port] $check $value $group $side] "\t"]
        }
    }
}
foreach pair $internal {
    puts $table [join [list internal {*}$pair] "\t"]
}
foreach clock {clk ring_clk} {
    lassign $reference($clock) pin early late
    puts $table [join [list reference $clock [format %.1f $early] [format %.1f $late] $pin] "\t"]
}
puts $table [join [list input_slew [format %.1f $slew]] "\t"]
puts $table end
close $table
