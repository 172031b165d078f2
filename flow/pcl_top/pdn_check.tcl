# grid checks and bump sources
source [file join [file dirname [info script]] bumps.tcl]

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

# signoff takes these points as its [power] sources
pcl_write_sources $::env(RESULTS_DIR)/power_sources.toml $::env(RESULTS_DIR)/power_sources 0.7 0.1

write_def $::env(RESULTS_DIR)/2_floorplan.def
