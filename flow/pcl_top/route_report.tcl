# timing on the global routes
# The flow constraints leave scan_en free. Mode func holds it low, as sign-off does, and the case
# is taken off again before the constraints are written for detailed routing.
set report [open $::env(REPORTS_DIR)/5_1_grt_timing.txt w]
foreach mode {flow func} {
    if {$mode eq "func"} {
        set_case_analysis 0 [get_ports scan_en]
    }
    puts $report [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_wns_slow_ps %.1f" $mode \
        [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] \
        [worst_slack -min -scene fast] [worst_slack -min -scene slow]]
    report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack \
        > $::env(REPORTS_DIR)/5_1_grt_setup_$mode.txt
    report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack \
        > $::env(REPORTS_DIR)/5_1_grt_hold_$mode.txt
}
unset_case_analysis [get_ports scan_en]
close $report
report_clock_skew -include_internal_latency > $::env(REPORTS_DIR)/5_1_grt_skew.txt
