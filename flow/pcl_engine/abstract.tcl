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
# The sign-off extraction of the routed engine, not the flow's own: the flow's via resistances
# gave about 60 ps less clock insertion at SS, and a top balanced to that clocked its spine early.
read_spef $::env(VIEW_SPEF)

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name pcl_engine_$corner -cell_name pcl_engine $::env(VIEW_DIR)/pcl_engine_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/pcl_engine.lef
}

# clock insertion
# Arrival at every register and bank clock pin from the clk pin, at each input slew of the view's
# tables, early and late with the constraints' derates. The top balances its spine to the
# registers' mean.
set insertion [open $::env(VIEW_DIR)/pcl_engine_${corner}_clock.txt w]
puts $insertion [join {slew registers early_min late_max mean banks early_min late_max mean} "\t"]
foreach slew {0 5 10 20 40 80 160 320} {
    set_input_transition $slew [get_ports clk]
    set figures [dict create register {} bank {}]
    foreach pin [all_registers -clock clk -clock_pins] {
        set kind register
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            set kind bank
        }
        dict lappend figures $kind [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
    set line [list $slew]
    foreach kind {register bank} {
        set pins [dict get $figures $kind]
        set early [lsort -real [lmap pair $pins {lindex $pair 0}]]
        set late [lsort -real [lmap pair $pins {lindex $pair 1}]]
        set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $pins])}]
        lappend line [llength $pins] [format %.1f [lindex $early 0]] [format %.1f [lindex $late end]] [format %.1f $mean]
    }
    puts $insertion [join $line "\t"]
}
puts $insertion end
close $insertion
