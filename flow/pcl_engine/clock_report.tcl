# clock arrivals
# Late arrivals stand for the slow corner and early ones for the fast corner.
set bank_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"]
set bank_names [lmap pin $bank_clocks { get_full_name $pin }]
set register_clocks {}
# spare flops have their clock pins tied low
foreach pin [all_registers -clock_pins] {
    if {[get_full_name $pin] ni $bank_names && ![string match spare_* [get_full_name $pin]]} {
        lappend register_clocks $pin
    }
}

proc arrival_summary {pins property} {
    set values [lsort -real [lmap pin $pins { get_property $pin $property }]]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [lindex $values 0] $mean [lindex $values end]]
}

set report [open $::env(REPORTS_DIR)/clock_arrivals.txt w]
foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    lassign [arrival_summary $register_clocks $property] register_min register_mean register_max
    lassign [arrival_summary $bank_clocks $property] bank_min bank_mean bank_max
    set line [format "%s registers %d min %.1f mean %.1f max %.1f spread %.1f banks min %.1f mean %.1f max %.1f lead %.1f" \
        $corner [llength $register_clocks] $register_min $register_mean $register_max \
        [expr {$register_max - $register_min}] $bank_min $bank_mean $bank_max [expr {$register_mean - $bank_mean}]]
    puts $line
    puts $report $line
}
close $report
