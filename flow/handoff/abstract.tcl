set corner $::env(VIEW_CORNER)
set view $::env(VIEW_NAME)

# Only this corner's libraries are loaded, because with several loaded the fast view takes the
# slow clock-to-output.
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}

# Both netlists and the sign-off extraction are read, so that the model reaches the engines'
# registers as flat timing does and picks the same reference register.
read_verilog $::env(VIEW_ENGINE_NETLIST)
read_verilog $::env(VIEW_TOP_NETLIST)
link_design -hier pcl_top

proc read_parasitics {} {
    read_spef $::env(VIEW_TOP_SPEF)
    foreach instance {u_engine0 u_engine1 u_engine2 u_engine3} {
        read_spef -path $instance $::env(VIEW_ENGINE_SPEF)
    }
}
read_parasitics

# An inherited SIGNOFF_MODE would put a view of mode flow into another mode unseen.
unset -nocomplain ::env(SIGNOFF_MODE)
if {$::env(VIEW_MODE) ne "flow"} {
    set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
}
puts "view $view: corner $corner, mode $::env(VIEW_MODE)"

# The constraints are read without the driving cell, which the timing model would otherwise
# count into every arc of the clock pins.
set ::env(PCL_VIEWS) 1
set ::clock_tree_built 1
foreach sdc $::env(VIEW_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# The SRAMs have a typical view only, and take the engine's 10% derate.
set banks [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $banks
set_timing_derate -late 1.10 -cell_delay $banks

# a load set after the SPEF is timed wrongly until the SPEF is read again
read_parasitics

# Drivers of nets without a load (spare outputs, ties) have no parasitics and count for nothing.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
        error "unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend missing $name
    }
}
puts "unannotated drivers with loads: [llength $missing] $missing"
if {[llength $missing]} {
    error "the SPEF leaves [llength $missing] loaded drivers unannotated"
}

file mkdir $::env(VIEW_WORK)
set library $::env(VIEW_WORK)/$view.lib
write_timing_model -library_name $view -cell_name pcl_top $library

# The chip balances its clocks against the insertion that the model gives each clock pin, so a
# model without a clock tree arc for either clock is refused.
set file [open $library]
set text [read $file]
close $file
foreach clock {clk ring_clk} {
    set start [string first "pin(\"$clock\")" $text]
    set end [string first "pin(\"" $text [expr {$start + 1}]]
    if {$start < 0 || ![regexp {max_clock_tree_path} [string range $text $start $end]]} {
        error "$library gives $clock no clock insertion"
    }
}

# port reference
# The register that the port budgets count from, as the SDC picks it from every register of both
# levels, with its early and late arrival from the clock pin over the slews of the model's index.
set reference [open $::env(VIEW_DIR)/${view}_clock.txt w]
puts $reference [join {clock reference slew early late} "\t"]
foreach clock {clk ring_clk} {
    set pin [lindex [at_mean_arrival $clock] end]
    foreach slew {0 5 10 20 40 80 160 320} {
        set_input_transition $slew [get_ports $clock]
        puts $reference [join [list $clock [get_full_name $pin] $slew \
            [format %.2f [get_property $pin arrival_min_rise]] [format %.2f [get_property $pin arrival_max_rise]]] "\t"]
    }
    set_input_transition 0 [get_ports $clock]
}
puts $reference end
close $reference

# reset checks
# The resets are bounded by set_max_delay -ignore_clock_latency, but the model takes the clock
# insertion off every check. A second model with ideal clocks gives their checks without it.
unset_propagated_clock [all_clocks]
write_timing_model -library_name $view -cell_name pcl_top $::env(VIEW_WORK)/${view}_ideal.lib
set_propagated_clock [all_clocks]

# driver effect on hold
# How much the SDC's driving cell raises each input's worst hold slack, rising and falling, on
# the routed net. Timed on the model, the same cell drives the pin's whole capacitance as one
# load, which raises hold slack further and would flatter it.
proc hold_slacks {port} {
    lmap edge {rise fall} {
        set ends [find_timing_paths -${edge}_from $port -path_delay min -group_path_count 1 -sort_by_slack]
        expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}
    }
}
set inputs [all_inputs -no_clocks]
foreach port $inputs {
    set ideal($port) [hold_slacks $port]
}
set_driving_cell -lib_cell $::env(VIEW_DRIVER) -pin Y $inputs
set drive [open $::env(VIEW_WORK)/${view}_drive.txt w]
puts $drive [join {port rise fall} "\t"]
foreach port $inputs {
    set gains [lmap before $ideal($port) after [hold_slacks $port] {
        expr {$before eq "none" || $after eq "none" ? "none" : [format %.3f [expr {$after - $before}]]}
    }]
    puts $drive [join [list [get_full_name $port] {*}$gains] "\t"]
}
puts $drive end
close $drive
