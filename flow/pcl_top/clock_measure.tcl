# mean of early and late clock arrival at a pin, at one corner
proc clock_arrival {pin clock scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

proc spread {pins clock scene} {
    set times {}
    foreach pin $pins {
        set time [clock_arrival $pin $clock $scene]
        if {$time ne ""} {
            lappend times $time
        }
    }
    set times [lsort -real $times]
    return [list [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]]
}

# clock insertion inside the engine at one corner, to its earliest (min) or latest (max) sink,
# from its timing view at the slew of its clock pin
proc engine_tree {corner slew kind} {
    set file [open $::env(WORK_HOME)/views/pcl_engine_$corner.lib]
    set text [read $file]
    close $file
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"} $kind]
    if {![regexp $pattern $text -> template values]} {
        error "no ${kind}_clock_tree_path in the $corner engine view"
    }
    set values [split $values ,]
    set index {0}
    if {$template ne "scalar"} {
        regexp [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"} $template] $text -> index
        set index [split $index ,]
    }
    for {set i 0} {$i + 1 < [llength $index]} {incr i} {
        lassign [lrange $index $i $i+1] low high
        if {$slew <= $high} {
            set share [expr {max(0.0, ($slew - $low) / ($high - $low))}]
            return [expr {[lindex $values $i] + $share * ([lindex $values $i+1] - [lindex $values $i])}]
        }
    }
    return [lindex $values end]
}

# mean arrival at the engine's registers, as the routed engine's sign-off extraction gives it
proc engine_insertion {corner slew} {
    set file_name $::env(WORK_HOME)/views/pcl_engine_${corner}_clock.txt
    if {![file readable $file_name]} {
        error "no engine clock insertion $file_name"
    }
    set file [open $file_name]
    set rows {}
    foreach line [lrange [split [read $file] "\n"] 1 end] {
        if {$line eq "end"} {
            break
        }
        lassign [split $line "\t"] row_slew count early late mean
        lappend rows [list $row_slew $mean]
    }
    close $file
    if {[llength $rows] < 2} {
        error "engine clock insertion $file_name has no table"
    }
    for {set i 0} {$i + 1 < [llength $rows]} {incr i} {
        lassign [lindex $rows $i] low low_mean
        lassign [lindex $rows $i+1] high high_mean
        if {$slew <= $high} {
            set share [expr {max(0.0, ($slew - $low) / double($high - $low))}]
            return [expr {$low_mean + $share * ($high_mean - $low_mean)}]
        }
    }
    return [lindex $rows end 1]
}

# clock arrival at the engine pins and the engines' sinks behind them, and the spread of the
# top's own registers, at both corners
proc write_clock_report {file_name engine_pins spine_registers ring_registers} {
    set report [open $file_name a]
    set slew [get_property [lindex $engine_pins 0] slew_max_rise]
    puts $report [format "%-16s %-5s %8s %12s %12s" "clk arrival" corner pin "sinks min" "sinks max"]
    foreach pin $engine_pins {
        foreach corner {slow fast} {
            set time [clock_arrival $pin clk $corner]
            puts $report [format "%-16s %-5s %8.1f %12.1f %12.1f" [get_full_name $pin] $corner $time \
                [expr {$time + [engine_tree $corner $slew min]}] [expr {$time + [engine_tree $corner $slew max]}]]
        }
    }
    foreach {name pins clock} [list "spine, clk" $spine_registers clk "ring, ring_clk" $ring_registers ring_clk] {
        foreach corner {slow fast} {
            lassign [spread $pins $clock $corner] low mean high
            puts $report [format "%-16s %-5s min %7.1f mean %7.1f max %7.1f" $name $corner $low $mean $high]
        }
    }
    close $report
}

# clock pins of the engines and of the top's own registers on each clock
proc clock_sinks {} {
    set engine_pins [get_pins {u_engine0/clk u_engine1/clk u_engine2/clk u_engine3/clk}]
    set spine_registers {}
    foreach pin [all_registers -clock clk -clock_pins] {
        if {![string match u_engine* [get_full_name $pin]]} {
            lappend spine_registers $pin
        }
    }
    return [list $engine_pins $spine_registers [all_registers -clock ring_clk -clock_pins]]
}
