# placed views
set placed $::env(WORK_HOME)/placed
file mkdir $placed
write_def $placed/pcl_engine.def
write_verilog $placed/pcl_engine.v

# placed timing
# The flow constraints leave scan_en free. The functional mode holds it low, as sign-off does.
estimate_parasitics -placement
set reports [open $placed/timing.txt w]
foreach mode {flow func} {
    if {$mode eq "func"} {
        set_case_analysis 0 [get_ports scan_en]
    }
    puts $reports [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $mode \
        [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] [worst_slack -min -scene fast]]
}

# port paths
# Slack of each interface in functional mode, for the port budgets.
foreach {name from to} {
    key_and_update {key_* upd_*} {}
    reset rst_n {}
    result {} res_*
} {
    set ends {}
    if {$from ne ""} { lappend ends -from [get_ports $from] }
    if {$to ne ""} { lappend ends -to [get_ports $to] }
    set paths [find_timing_paths {*}$ends -path_delay max -scenes slow -group_path_count 1]
    set early [find_timing_paths {*}$ends -path_delay min -scenes fast -group_path_count 1]
    puts $reports [format "%s setup_slack_ps %.1f hold_slack_ps %.1f" $name \
        [get_property [lindex $paths 0] slack] [get_property [lindex $early 0] slack]]
}
close $reports
report_checks -path_delay max -scenes slow -group_path_count 20 -format full -fields {fanout cap slew} \
    > $placed/setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 > $placed/hold_paths.txt
