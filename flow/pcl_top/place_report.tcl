# placed timing, and a DEF for pictures and the early sign-off run
write_def $::env(RESULTS_DIR)/3_3_place_gp.def

# The flow constraints leave scan_en free. Mode func holds it low, as sign-off does.
set report [open $::env(REPORTS_DIR)/3_3_place_gp_timing.txt w]
foreach mode {flow func} {
  if { $mode == "func" } {
    set_case_analysis 0 [get_ports scan_en]
  }
  puts $report [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $mode \
    [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] [worst_slack -min -scene fast]]
  report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack \
    > $::env(REPORTS_DIR)/3_3_place_gp_setup_$mode.txt
  report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack \
    > $::env(REPORTS_DIR)/3_3_place_gp_hold_$mode.txt
}
close $report
