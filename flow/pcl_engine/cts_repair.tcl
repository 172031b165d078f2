# clock buffers beside a strap
# Beside an SRAM's halo the core grid loses an M5 strap, and a stretch of rows is fed along its
# M1 and M2 rails from the strap on one side alone. A leaf buffer of the tree placed 4 um down
# such a rail drew 4.8 mV of VSS drop in a trial, against 3.5 mV allowed. Every buffer of the tree
# whose centre lies more than half a strap pitch from the nearest core M5 strap that crosses its
# row moves to that strap, and is placed legally again.
set block [ord::get_db_block]
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M5"} continue
            # the core grid's straps are 0.12 um wide, the SRAM grid's 0.216 um
            if {[$box getDX] > [ord::microns_to_dbu 0.15]} continue
            lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        }
    }
}
if {![llength $straps]} {
    error "cts_repair: no core M5 strap found"
}
set reach [ord::microns_to_dbu 2.7]
set moved {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach strap $straps {
        lassign $strap x y0 y1
        if {$middle < $y0 || $middle > $y1} continue
        if {$nearest eq "" || abs($x - $centre) < abs($nearest - $centre)} {
            set nearest $x
        }
    }
    if {$nearest ne "" && abs($nearest - $centre) > $reach} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $nearest - $centre}] $y
        lappend moved [format "%s %.2f um" [$inst getName] [ord::dbu_to_microns [expr {abs($nearest - $centre)}]]]
    }
}
if {[llength $moved]} {
    detailed_placement
}
set report [open $::env(REPORTS_DIR)/4_clock_straps.txt w]
puts $report "[llength [lsort -unique [lmap strap $straps { lindex $strap 0 }]]] core M5 straps; [llength $moved] clock buffers moved to the nearest strap"
foreach line $moved {
    puts $report "  $line"
}
close $report

# scan chains by clock leaf, now that the leaves are known
source $::env(DESIGN_DIR)/../common/scan_leaves.tcl
scan_leaves {0 1 2 3} 1 $::env(REPORTS_DIR)/4_scan_leaves.txt

# constraints after the tree
# Port budgets count from the mean clock arrival, which the tree has now set.
set ::clock_tree_built 1
read_sdc $::env(PCL_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# clock insertion
# The tree's insertion moves with the placement (45 ps less than 1.1's in a trial), and the top
# matches its spine and port registers to the engine's insertion. Buffers go in behind the root
# buffer until the mean register arrival at the slow corner, by this stage's estimate, is 1.1's
# again; the last two are then sized to come nearest. The engine's clock arcs and the top's port
# registers then stay where they were.
proc register_clock_mean {} {
    set banks [lmap pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] \
        -filter "name == clk"] { get_full_name $pin }]
    set values {}
    foreach pin [all_registers -clock_pins] {
        if {[get_full_name $pin] ni $banks && ![string match spare_* [get_full_name $pin]]} {
            lappend values [get_property $pin arrival_max_rise]
        }
    }
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
proc clock_root_inst {} {
    set loads [[[[ord::get_db_block] findBTerm clk] getNet] getITerms]
    if {[llength $loads] != 1} {
        error "cts_repair: the clk port feeds [llength $loads] pins, not the one root of its tree"
    }
    [lindex $loads 0] getInst
}
set root_sizes {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R
    BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set target $::env(PCL_CLOCK_MEAN_SLOW)
set before [register_clock_mean]
set arrival $before
set root_buffers {}
set step 0.0
while {[llength $root_buffers] < 8 && $target - $arrival > $step / 2} {
    set net [[[clock_root_inst] findITerm Y] getNet]
    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [get_nets [$net getName]] \
        -buffer_name clk_root_delay -net_name clk_root_delay]
    lappend root_buffers [get_full_name $buffer]
    estimate_parasitics -placement
    set now [register_clock_mean]
    set step [expr {$now - $arrival}]
    set arrival $now
}
set sized ""
if {[llength $root_buffers]} {
    # the last two buffers are sized together to come nearest
    set tuned [lrange $root_buffers end-1 end]
    set best {}
    set best_error 1e30
    foreach first $root_sizes {
        replace_cell [get_cells [lindex $tuned 0]] $first
        foreach second [expr {[llength $tuned] > 1 ? $root_sizes : [list {}]}] {
            if {$second ne ""} {
                replace_cell [get_cells [lindex $tuned 1]] $second
            }
            estimate_parasitics -placement
            set error [expr {abs([register_clock_mean] - $target)}]
            if {$error < $best_error} {
                set best [list $first $second]
                set best_error $error
            }
        }
    }
    foreach name $tuned size $best {
        if {$size ne ""} {
            replace_cell [get_cells $name] $size
        }
    }
    estimate_parasitics -placement
    set sized " sized [join [lsearch -all -inline -not $best {}] { and }],"
}
set arrival [register_clock_mean]
set report [open $::env(REPORTS_DIR)/4_clock_root.txt w]
puts $report [format "mean register arrival at slow %.1f ps before, %.1f ps after %d root buffers,%s target %.1f ps" \
    $before $arrival [llength $root_buffers] $sized $target]
close $report
foreach name $root_buffers {
    set_dont_touch [get_cells $name]
}

# hold cells at their causes, then the general repair
source $::env(DESIGN_DIR)/../common/hold_cells.tcl
set block [ord::get_db_block]
set reset_root [[[$block findBTerm rst_n] getNet] getName]
set reset_loads [[$block findNet $reset_root] getITerms]
if {[llength $reset_loads] == 1 && [[[lindex $reset_loads 0] getInst] findITerm Y] ne "NULL"} {
    set reset_root [[[[lindex $reset_loads 0] getInst] findITerm Y] getNet]
    set reset_root [$reset_root getName]
}
set report [open $::env(REPORTS_DIR)/4_hold_cells.txt w]
set margin $::env(HOLD_SLACK_MARGIN)
hold_scan_cells $margin $report
hold_reset_cells $margin $reset_root $report
close $report
foreach inst [$block getInsts] {
    if {[string match hold_scan* [$inst getName]] || [string match hold_reset* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

# the repair's settings for hold, which the global route stage reads as well
source $::env(PCL_REPAIR_PARTS)
repair_timing_helper
detailed_placement
check_placement -verbose

# clock report
source $::env(DESIGN_DIR)/clock_report.tcl
