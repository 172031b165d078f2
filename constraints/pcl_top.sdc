source /opt/signoff/sdc.tcl

# The layout flow reads this file without SIGNOFF_MODE. It then times the functional clocks with
# scan_en left free, so that shift paths get their hold repair in the same run.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# clk
set period 1000
if {$mode eq "shift"} {
    set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring_clk
set ring_period 10000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test mode
# scan_mode is static: low in func, where the reset synchronisers are in use, and high in
# shift, where they pass the raw resets. In func scan_en is low as well, which also holds the
# clock gates' test enable off.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_mode]
} else {
    set_case_analysis 0 [get_ports scan_mode]
}
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# port environment
if {![info exists ::env(PCL_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# parser and header editor
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 500 [get_ports {key_valid key_tuple* key_tag*}]
set_input_delay {*}$core -min 0 [get_ports {key_valid key_tuple* key_tag*}]
set_output_delay {*}$core -max 500 [get_ports key_ready]
set_output_delay {*}$core -min 0 [get_ports key_ready]
set_output_delay {*}$core -max 450 [get_ports res_*]
set_output_delay {*}$core -min 0 [get_ports res_*]

# table manager
set_input_delay {*}$core -max 400 [get_ports {upd_valid upd_data* upd_addr* upd_ctrl*}]
set_input_delay {*}$core -min 0 [get_ports {upd_valid upd_data* upd_addr* upd_ctrl*}]
set_output_delay {*}$core -max 400 [get_ports upd_ready]
set_output_delay {*}$core -min 0 [get_ports upd_ready]

# control ring
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max [expr {0.4 * $ring_period}] [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max [expr {0.4 * $ring_period}] [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data*}]

# The chip ties each ring_node_address bit, and changes it only while ring_rst_n is asserted. The
# straps are still timed as ring inputs with the ring budget, which a tie meets, so they take no
# exception.
set_input_delay {*}$ring -max [expr {0.4 * $ring_period}] [get_ports {ring_node_address*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_node_address*}]

# scan ports
# Chains 0 to 16 shift on clk and chain 17 on ring_clk. Scan ports take 30% of their clock's
# period in every mode.
set scan_budget [expr {0.3 * $period}]
set ring_scan_budget [expr {0.3 * $ring_period}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] \
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] \
    scan_in[14] scan_in[15] scan_in[16]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] \
    scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] \
    scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16]}]
# In the layout flow scan_en's setup is timed against clk alone, because a launch from the 10 ns
# ring_clk would leave its 3 ns budget no room into the 1 ns clk. Its hold from ring_clk is timed
# in the flow as in shift, so that the flow repairs it too.
if {$mode ne "func"} {
    set_input_delay {*}$core -max $scan_budget [get_ports scan_en]
    set_input_delay {*}$core -min 0 [get_ports scan_en]
    set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]
}
if {$mode eq "shift"} {
    set_input_delay {*}$ring -max $ring_scan_budget -add_delay [get_ports scan_en]
}
set_input_delay {*}$core -max $scan_budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $scan_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max $ring_scan_budget [get_ports {scan_in[17]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$ring -max $ring_scan_budget [get_ports {scan_out[17]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[17]}]

# resets
# rst_n and ring_rst_n are asynchronous. Each reaches its domain through a two-flop reset
# synchroniser, and in shift mode straight through the bypass, so they are bounded to one
# period of the mode's core clock and have no hold check. The input delays only name the
# domain of each.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring crossing
# The ring node hands writes to the core, and the core hands its status to the ring node, by
# request and acknowledge through two-flop synchronisers, with the data held stable while a
# request is in flight. The data must settle within one core period, before the synchronised
# request can be seen, so every path between registers of the two clocks is bounded to
# 1000 ps. Hold has no meaning across the asynchronous boundary.
set core_registers [all_registers -clock clk]
set ring_registers [all_registers -clock ring_clk]
set_max_delay 1000 -ignore_clock_latency -from $core_registers -to $ring_registers
set_max_delay 1000 -ignore_clock_latency -from $ring_registers -to $core_registers
set_false_path -hold -from $core_registers -to $ring_registers
set_false_path -hold -from $ring_registers -to $core_registers
