source /opt/signoff/sdc.tcl

# The layout flow reads this file without SIGNOFF_MODE. It then times the functional clock with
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

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views exist at one typical corner only, so they take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# test mode
# In func the shift enable is low, which also holds the clock gates' test enable off.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# port environment
# The partition views are written without the driving cell, which would otherwise be counted
# into every arc of the clock pin.
if {![info exists ::env(PCL_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# spine interface
# Budgets count from the mean clock arrival at the engine's registers, and are derived in the
# specification, section Engine port budgets, for the engine placed R0 and MY. The minimum
# delays are the earliest clock arrival, against that mean, of the spine registers that launch
# into each group or capture from it, as flat timing at FF measured it over the four instances
# (the specification's section Hold margins and port minimum delays).
set outside [at_mean_arrival clk]
set spine_input 550
set spine_output 450
set_input_delay {*}$outside -max $spine_input [get_ports {key_* upd_* rst_n}]
set_input_delay {*}$outside -min 10 [get_ports key_*]
set_input_delay {*}$outside -min 0 [get_ports upd_*]
set_input_delay {*}$outside -min 14 [get_ports rst_n]
set_output_delay {*}$outside -max $spine_output [get_ports res_*]
set_output_delay {*}$outside -min -13 [get_ports res_*]

# scan interface
# Scan ports take 30% of the period in every mode.
set scan_budget [expr {0.3 * $period}]
if {$mode ne "func"} {
    set_input_delay {*}$outside -max $scan_budget [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
