source [file join [file dirname [info script]] hold_common.tcl]

set out [setting ANALYSIS_OUT]
file mkdir $out

# design, with the engines as their timing views
foreach library [setting ANALYSIS_LIBS] {
    read_liberty $library
}
read_db [setting ANALYSIS_TOP_ODB]

# placement estimate, as the repair after the tree saw it
# The constraints are read on a first estimate, because the port budgets take their reference
# register from the clock arrivals, and estimated again for the loads that they set.
source [setting ANALYSIS_RC_TCL]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
foreach file [setting ANALYSIS_TOP_SDC] {
    read_sdc $file
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "reference registers: [get_full_name [lindex [at_mean_arrival clk] 3]] [get_full_name [lindex [at_mean_arrival ring_clk] 3]]"
dump_top_endpoints $out/placement.tsv
puts "worst hold, placement estimate: [worst_slack -min]"

# global route estimate
# The routed wires of the final database are kept; the global router only rebuilds its own guides.
source [setting ANALYSIS_ROUTE_TCL]
global_route -congestion_iterations 30
estimate_parasitics -global_routing
dump_top_endpoints $out/global_route.tsv
puts "worst hold, global route estimate: [worst_slack -min]"
