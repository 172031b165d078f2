# partition views
# One corner is loaded in each session, because with several loaded the fast view takes the slow
# clock-to-output. The constraints are read without the driving cell, which the timing model
# would otherwise count into every arc of the clock pin.
set corner $::env(VIEW_CORNER)
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(VIEW_DB)
set ::env(PCL_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# routed parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name pcl_engine_$corner -cell_name pcl_engine $::env(VIEW_DIR)/pcl_engine_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/pcl_engine.lef
}
