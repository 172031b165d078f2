foreach library $::env(DRIVE_LIBS) {
    read_liberty $library
}
read_liberty $::env(DRIVE_MODEL)
read_verilog $::env(DRIVE_WRAPPER)
link_design pcl_top_wrapper

# The gain in hold slack that the driving cell gives each input of the model is set against the
# same gain on the routed net, so the clocks and derates are those of the abstract's own timing.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set inputs [all_inputs -no_clocks]
set_input_delay 0 -clock clk $inputs
set_input_delay 0 -clock ring_clk -add_delay $inputs

proc hold_slacks {port} {
    lmap edge {rise fall} {
        set ends [find_timing_paths -${edge}_from $port -path_delay min -group_path_count 1 -sort_by_slack]
        expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}
    }
}
foreach port $inputs {
    set ideal($port) [hold_slacks $port]
}
set_driving_cell -lib_cell $::env(DRIVE_CELL) -pin Y $inputs

set drive [open $::env(DRIVE_OUT) w]
puts $drive [join {port rise fall} "\t"]
foreach port $inputs {
    set gains [lmap before $ideal($port) after [hold_slacks $port] {
        expr {$before eq "none" || $after eq "none" ? "none" : [format %.3f [expr {$after - $before}]]}
    }]
    puts $drive [join [list [get_full_name $port] {*}$gains] "\t"]
}
puts $drive end
close $drive
