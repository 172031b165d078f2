# constraints after the tree
# Port budgets count from the mean clock arrival, which the tree has now set.
set ::clock_tree_built 1
read_sdc $::env(PCL_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# repair
repair_timing_helper
detailed_placement
check_placement -verbose

# clock report
source $::env(DESIGN_DIR)/clock_report.tcl
