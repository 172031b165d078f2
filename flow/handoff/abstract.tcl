# One corner is loaded in each session, because with several loaded the fast view takes the slow
# clock-to-output. The constraints are read without the driving cell, which the timing model
# would otherwise count into every arc of the clock pins.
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
# The sign-off extraction of the routed top. The SDC's set_load comes after the parasitics on the
# ports' nets, so the SPEF is read after the constraints.
read_spef $::env(VIEW_SPEF)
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

file mkdir $::env(VIEW_DIR)
set library $::env(VIEW_DIR)/pcl_top_$corner.lib
write_timing_model -library_name pcl_top_$corner -cell_name pcl_top $library
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/pcl_top.lef
}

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

# clock insertion and port reference
# For each clock, the register that the port budgets count from and its early and late arrival,
# with the mean over every register of the top. The abstract's own timing puts the budgets on
# these arrivals.
set insertion [open $::env(VIEW_DIR)/pcl_top_${corner}_clock.txt w]
puts $insertion [join {clock registers early_min late_max mean reference reference_early reference_late} "\t"]
foreach clock {clk ring_clk} {
    set reference [lindex [at_mean_arrival $clock] end]
    set early {}
    set late {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} {
            continue
        }
        lappend early [get_property $pin arrival_min_rise]
        lappend late [get_property $pin arrival_max_rise]
    }
    set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $early])}]
    puts $insertion [join [list $clock [llength $early] \
        [format %.1f [tcl::mathfunc::min {*}$early]] [format %.1f [tcl::mathfunc::max {*}$late]] [format %.1f $mean] \
        [get_full_name $reference] [format %.1f [get_property $reference arrival_min_rise]] \
        [format %.1f [get_property $reference arrival_max_rise]]] "\t"]
}
puts $insertion end
close $insertion
