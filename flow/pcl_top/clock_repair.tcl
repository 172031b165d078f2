source [file join [file dirname [info script]] clock_measure.tcl]

lassign [clock_sinks] engine_pins spine_registers ring_registers

# delay buffers
# A buffer goes in ahead of an entry pin of the tree, on the net that fed it.
set ::delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::delay_count 0
proc add_delay {entry prefix} {
    set block [ord::get_db_block]
    set inst [$entry getInst]
    lassign [$inst getLocation] x y
    set name ${prefix}_$::delay_count
    incr ::delay_count
    set buffer [odb::dbInst_create $block $::delay_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    set input [$entry getNet]
    $entry disconnect
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $entry connect $output
}

# The entry of a register's group: the clock gate above it, or the head of the plain registers.
proc group_entry {pin} {
    set block [ord::get_db_block]
    set net [[$block findITerm [get_full_name $pin]] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [$driver findITerm CLK]
        }
        if {[$driver getName] eq "clk_spine_registers"} {
            return [$driver findITerm A]
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc mean_of {pins clock} {
    return [lindex [spread $pins $clock slow] 1]
}

# Adds buffers ahead of an entry until the pins' mean arrival at the slow corner is within half a
# buffer of the aim, and returns the buffers added.
proc delay_to {entry pins clock aim prefix} {
    set mean [mean_of $pins $clock]
    set step 0.0
    set added 0
    while {$added < 32 && $aim - $mean > $step / 2} {
        add_delay $entry $prefix
        estimate_parasitics -placement
        set later [mean_of $pins $clock]
        set step [expr {$later - $mean}]
        set mean $later
        incr added
    }
    return $added
}

# A chain of delay buffers ahead of an entry, short of its aim by more than 1 ps, takes one more
# buffer, as a larger size can only make it faster. The last three buffers of the chain are then
# sized one after another, each to the size that comes nearest to the aim; a size moves the mean by
# a few ps where a whole buffer moves it by about 18. The count of the chain's buffers is kept in
# the caller's variable; returns the sizes for the report.
proc tune_chain {entry count_name pins clock aim prefix} {
    upvar 1 $count_name count
    if {$count == 0} {
        return ""
    }
    if {$aim - [mean_of $pins $clock] > 1.0} {
        add_delay $entry $prefix
        estimate_parasitics -placement
        incr count
    }
    set tuned {}
    while {[llength $tuned] < 3} {
        set driver ""
        foreach iterm [[$entry getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match ${prefix}* [[$iterm getInst] getName]]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        lappend tuned [$driver getName]
        set entry [$driver findITerm A]
    }
    if {![llength $tuned]} {
        error "clock_repair: no buffer named $prefix drives [[$entry getInst] getName]"
    }
    set sizes {}
    foreach name $tuned {
        set best ""
        set best_error 1e30
        # No weaker cell than the chain's own: a BUFx2 there read 11 ps later by this estimate than
        # by the extraction of the routed top.
        foreach size {BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
            replace_cell [get_cells $name] $size
            estimate_parasitics -placement
            set error [expr {abs([mean_of $pins $clock] - $aim)}]
            if {$error < $best_error} {
                set best $size
                set best_error $error
            }
        }
        replace_cell [get_cells $name] $best
        estimate_parasitics -placement
        lappend sizes $best
    }
    return ", the last ones [join $sizes {, }]"
}

set block [ord::get_db_block]
set tap [[[$block findInst clk_spine_head] findITerm A] getNet]
unset_dont_touch [get_nets [$tap getName]]
estimate_parasitics -placement

# groups behind the gates
# Each group of spine registers, behind one clock gate or none, is delayed to the latest group.
set groups [dict create]
foreach pin $spine_registers {
    set entry [group_entry $pin]
    if {$entry eq ""} {
        error "clock_repair: [get_full_name $pin] lies on no group of the spine tree"
    }
    dict lappend groups $entry $pin
}
set latest 0.0
dict for {entry pins} $groups {
    set latest [expr {max($latest, [mean_of $pins clk])}]
}
set group_buffers 0
dict for {entry pins} $groups {
    incr group_buffers [delay_to $entry $pins clk $latest clk_spine_delay]
}

# spine delay
# The spine's registers must reach the tap delay plus the engine's own insertion, so that spine
# and engine port registers are clocked together. The engine's insertion is held to 1.1's at its
# root, and the spine is aimed at 1.1's mean arrival, so that the top's port registers keep their
# clock arrival of 1.1; the last delay buffers are sized to come nearest to it, as a whole buffer is
# a step of about 18 ps.
set pin_slew [get_property [lindex $engine_pins 0] slew_max_rise]
set engine_aim [expr {[lindex [spread $engine_pins clk slow] 1] + [engine_insertion slow $pin_slew]}]
set aim $::env(PCL_SPINE_MEAN_SLOW)
set head_entry [[$block findInst clk_spine_head] findITerm A]
set chain [delay_to $head_entry $spine_registers clk $aim clk_spine_delay]
set spine_sized [tune_chain $head_entry chain $spine_registers clk $aim clk_spine_delay]

# ring_clk delay
# ring_clk's tree is delayed to a mean register arrival of its own at SS, by the clock stage's
# estimate, and its chain sized like the spine's. The aim puts the ring port registers near 1.1's
# flat arrival, the figure that the chip balanced to, which the estimate does not carry from one
# layout to the next by itself (see PCL_RING_MEAN_SLOW). The ring then stays later than the
# reference register of clk, so scan_en's hold from ring_clk in shift is no worse than from clk.
set loads {}
foreach iterm [[[$block findBTerm ring_clk] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
if {[llength $loads] != 1} {
    error "clock_repair: ring_clk drives [llength $loads] pins, not the one root of its tree"
}
set ring_aim $::env(PCL_RING_MEAN_SLOW)
set ring_entry [lindex $loads 0]
set ring_chain [delay_to $ring_entry $ring_registers ring_clk $ring_aim ring_clk_delay]
set ring_sized [tune_chain $ring_entry ring_chain $ring_registers ring_clk $ring_aim ring_clk_delay]

global_connect
set_dont_touch [get_nets [$tap getName]]
foreach inst [$block getInsts] {
    if {[string match clk_spine_* [$inst getName]] || [string match ring_clk_delay_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

# clock report
set report [open $::env(REPORTS_DIR)/4_clock_trunk.txt a]
puts $report [format "spine groups: %d, %d buffers to the latest at %.1f ps" [dict size $groups] $group_buffers $latest]
puts $report [format "spine delay: %d buffers%s, aim %.1f ps at the slow corner (engine pin and insertion %.1f ps), mean %.1f ps" \
    $chain $spine_sized $aim $engine_aim [mean_of $spine_registers clk]]
puts $report [format "ring_clk delay: %d buffers%s, aim %.1f ps at the slow corner, mean %.1f ps" \
    $ring_chain $ring_sized $ring_aim [mean_of $ring_registers ring_clk]]
close $report
write_clock_report $::env(REPORTS_DIR)/4_clock_trunk.txt $engine_pins $spine_registers $ring_registers

# scan chains by clock leaf, now that the leaves are known
# Chains 0 to 15 are ordered only in their segments ahead of the engines.
source $::env(DESIGN_DIR)/../common/scan_leaves.tcl
scan_leaves {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17} 0 $::env(REPORTS_DIR)/4_scan_leaves.txt

# The repair below once merged a scan multiplexer into the logic ahead of it (an AO32 in its
# place), which hides the chain from every later step that follows it by name.
set_dont_touch [get_cells *_scan_mux]

# port budgets follow the tree
set ::clock_tree_built 1
source $::env(TOP_CLOCK_SDC)

# The clk inputs' budgets count from the mean register arrival. Flat timing takes that mean over
# the engines' registers as well, and there it lies 15 ps earlier at FF than in the top's own
# timing with the engines as views (14.6 to 14.9 ps on the inputs' worst endpoints of the first
# 1.2 layout). The flow repairs hold on these inputs for the flat reference, so their minimum delay
# is lowered by that much here; the sign-off constraints are not changed. The later stages read
# the constraints that this stage writes.
set flat_reference_ps 15
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$flat_reference_ps}] \
    [get_ports {key_valid key_tuple* key_tag* upd_valid upd_data* upd_addr* upd_ctrl*}]
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$flat_reference_ps}] \
    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] \
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]}]
estimate_parasitics -placement

# one delay cell on each scan hop that misses, then the general repair with the repair's settings
# for hold, which the global route stage reads as well. A hop from a spine flop into an engine's
# chain is timed against the engine's view, so it takes the spine's earliness against the engine's
# registers in flat timing on top of the margin.
source $::env(DESIGN_DIR)/../common/hold_cells.tcl
set report [open $::env(REPORTS_DIR)/4_hold_cells.txt w]
hold_scan_cells $::env(HOLD_SLACK_MARGIN) $report
hold_scan_cells [expr {$::env(HOLD_SLACK_MARGIN) + $::env(PCL_SPINE_EARLINESS_FF)}] $report boundary
close $report
foreach inst [$block getInsts] {
    if {[string match hold_scan* [$inst getName]] || [string match hold_boundary* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
source $::env(PCL_REPAIR_PARTS)
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement

# The flow constraints leave scan_en free. Mode func holds it low, as sign-off does, and the
# case is taken off again before the constraints are written for the next stage.
set report [open $::env(REPORTS_DIR)/4_cts_timing.txt w]
foreach mode {flow func} {
    if {$mode eq "func"} {
        set_case_analysis 0 [get_ports scan_en]
    }
    puts $report [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_wns_slow_ps %.1f" $mode \
        [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] \
        [worst_slack -min -scene fast] [worst_slack -min -scene slow]]
    report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack \
        > $::env(REPORTS_DIR)/4_cts_setup_$mode.txt
    report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack \
        > $::env(REPORTS_DIR)/4_cts_hold_$mode.txt
}
unset_case_analysis [get_ports scan_en]
close $report
report_clock_skew -include_internal_latency > $::env(REPORTS_DIR)/4_cts_skew.txt
