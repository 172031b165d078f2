source [file join [file dirname [info script]] .. pcl_top final_report.tcl]

write_verilog -include_pwr_gnd $::env(RESULTS_DIR)/6_final.pg.v
