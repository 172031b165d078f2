source [file join [file dirname [info script]] hold_common.tcl]

set out [setting ANALYSIS_OUT]
file mkdir $out

# design, with the engines as their timing views
foreach library [setting ANALYSIS_LIBS] {
    read_liberty $library
}
read_db [setting ANALYSIS_TOP_ODB]
read_spef [setting ANALYSIS_TOP_SPEF]
set ::clock_tree_built 1
foreach file [setting ANALYSIS_TOP_SDC] {
    read_sdc $file
}
set_propagated_clock [all_clocks]

# The SDC's set_load comes after the parasitics, so they are read again.
read_spef [setting ANALYSIS_TOP_SPEF]
report_parasitic_annotation -report_unannotated
puts "reference registers: [get_full_name [lindex [at_mean_arrival clk] 3]] [get_full_name [lindex [at_mean_arrival ring_clk] 3]]"
puts "worst hold, extracted: [worst_slack -min]"
dump_top_endpoints $out/signoff.tsv
