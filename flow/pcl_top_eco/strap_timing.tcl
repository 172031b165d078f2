source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
foreach sdc $::env(ECO_SDC_FILES) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set mode $::env(SIGNOFF_MODE)
set out [open $::env(REPORTS_DIR)/eco_timing_$mode.txt w]
puts $out "mode $mode"
puts $out [format "%-22s %12s %12s %12s" port setup_ss_ps hold_ff_ps hold_ss_ps]
set ports [get_ports ring_node_address*]
if {[llength $ports] != 8} {
    error "strap timing: [llength $ports] strap ports"
}
foreach port $ports {
    set slacks {}
    foreach {delay scene} {max slow min fast min slow} {
        set path [find_timing_paths -from $port -path_delay $delay -scenes $scene]
        if {$path eq ""} {
            error "strap timing: no $delay path from [get_full_name $port] at $scene"
        }
        lappend slacks [format %.1f [get_property $path slack]]
    }
    puts $out [format "%-22s %12s %12s %12s" [get_full_name $port] {*}$slacks]
}
close $out

set paths $::env(REPORTS_DIR)/eco_paths_$mode.txt
report_checks -from [get_ports ring_node_address*] -path_delay max -scenes slow \
    -fields {slew cap fanout} -digits 1 > $paths
report_checks -from [get_ports ring_node_address*] -path_delay min -scenes fast \
    -fields {slew cap fanout} -digits 1 >> $paths
report_check_types -max_slew -max_capacitance -max_fanout >> $paths
