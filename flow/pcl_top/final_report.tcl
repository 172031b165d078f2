# timing on the extracted wires
# The stock report reads the parasitics once for both corners. They are read again for each, so
# that fast-corner hold comes out as sign-off reads it.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report [open $::env(REPORTS_DIR)/6_final_timing.txt w]
foreach mode {flow func} {
    if {$mode eq "func"} {
        set_case_analysis 0 [get_ports scan_en]
    }
    puts $report [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_wns_slow_ps %.1f" $mode \
        [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] \
        [worst_slack -min -scene fast] [worst_slack -min -scene slow]]
    report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack \
        > $::env(REPORTS_DIR)/6_final_setup_$mode.txt
    report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack \
        > $::env(REPORTS_DIR)/6_final_hold_$mode.txt
}
unset_case_analysis [get_ports scan_en]
close $report
report_clock_skew -include_internal_latency > $::env(REPORTS_DIR)/6_final_skew.txt

# clock arrival on the extracted wires
source [file join [file dirname [info script]] clock_measure.tcl]
file delete $::env(REPORTS_DIR)/6_clock_report.txt
lassign [clock_sinks] engine_pins spine_registers ring_registers
write_clock_report $::env(REPORTS_DIR)/6_clock_report.txt $engine_pins $spine_registers $ring_registers
