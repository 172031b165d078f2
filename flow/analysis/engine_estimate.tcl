source [file join [file dirname [info script]] hold_common.tcl]

set out [setting ANALYSIS_OUT]
file mkdir $out

# design
foreach library [setting ANALYSIS_LIBS] {
    read_liberty $library
}
read_db [setting ANALYSIS_ENGINE_ODB]

# constraints as after the tree
set ::clock_tree_built 1
read_sdc [setting ANALYSIS_ENGINE_SDC]
set_propagated_clock [all_clocks]

# placement estimate, as the repair after the tree saw it
source [setting ANALYSIS_RC_TCL]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
dump_endpoints $out/placement.tsv
puts "worst hold, placement estimate: [worst_slack -min]"

# global route estimate
# The routed wires of the final database are kept; the global router only rebuilds its own guides.
source [setting ANALYSIS_ROUTE_TCL]
global_route -congestion_iterations 30
estimate_parasitics -global_routing
dump_endpoints $out/global_route.tsv
puts "worst hold, global route estimate: [worst_slack -min]"
