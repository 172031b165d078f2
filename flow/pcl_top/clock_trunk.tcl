# clk trunk, centre tap and engine branches
# clk enters at the southwest corner. The trunk runs east along the south channel and north up
# the spine axis to a tap midway between the engines' clock pins. Four branches of equal length
# leave the tap for the engine pins, and a head buffer at the tap drives the spine's own trees,
# which the tree builder makes below it. The buffers stand at most trunk_step apart.
source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set trunk_cell BUFx12f_ASAP7_75t_L
set ::trunk_master [[ord::get_db] findMaster $trunk_cell]

set_wire_rc -clock -layer M5

proc microns {value} {
    return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# place along a path of corner points, at a distance from its start
proc along {points distance} {
    set travelled 0.0
    for {set i 0} {$i + 3 < [llength $points]} {incr i 2} {
        lassign [lrange $points $i $i+3] x0 y0 x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$travelled + $length >= $distance || $i + 5 >= [llength $points]} {
            set share [expr {$length > 0 ? min(1.0, ($distance - $travelled) / $length) : 0.0}]
            return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
        }
        set travelled [expr {$travelled + $length}]
    }
}

proc path_length {points} {
    set length 0.0
    for {set i 0} {$i + 3 < [llength $points]} {incr i 2} {
        lassign [lrange $points $i $i+3] x0 y0 x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
}

proc add_buffer {name x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $::trunk_master $name]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    lappend ::trunk_report [format "%-22s %8.2f %8.2f" $name $x $y]
    return $output
}

# places
set port [$block findBTerm clk]
set clock_net [$port getNet]
set port_box [$port getBBox]
set root_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set core [$block getCoreArea]
set channel_y [expr {[microns [$core yMin]] + $::pcl_plan(south_channel) / 2}]
set die [$block getDieArea]
set axis_x [microns [expr {([$die xMin] + [$die xMax]) / 2}]]

set engine_pins {}
set tap_y 0.0
foreach engine {u_engine0 u_engine1 u_engine2 u_engine3} {
    set iterm [[$block findInst $engine] findITerm clk]
    set box [$iterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend engine_pins $iterm $x $y
    set tap_y [expr {$tap_y + $y / 4}]
}

# sinks that the spine's tree takes over
set spine_sinks {}
foreach iterm [$clock_net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend spine_sinks $iterm
    }
}

# trunk
set ::trunk_report {}
set trunk [list $root_x $channel_y $axis_x $channel_y $axis_x $tap_y]
set length [path_length $trunk]
set stages [expr {int(ceil($length / $::pcl_plan(trunk_step)))}]
set net $clock_net
for {set k 0} {$k <= $stages} {incr k} {
    lassign [along $trunk [expr {$k * $length / $stages}]] x y
    set net [add_buffer clk_trunk_$k $x $y $net]
}
set tap $net
set trunk_nets [list $tap]

# branches
foreach {iterm pin_x pin_y} $engine_pins {
    set engine [[$iterm getInst] getName]
    set branch [list $axis_x $tap_y $axis_x $pin_y $pin_x $pin_y]
    set length [path_length $branch]
    set stages [expr {int(ceil($length / $::pcl_plan(trunk_step)))}]
    set net $tap
    for {set k 0} {$k < $stages} {incr k} {
        lassign [along $branch [expr {$k * $length / $stages}]] x y
        set net [add_buffer clk_${engine}_$k $x $y $net]
        lappend trunk_nets $net
    }
    $iterm disconnect
    $iterm connect $net
}

# spine head
# The spine's clock gates and its plain registers hang from two nets of their own, so that the
# registers behind the gates can be balanced against the others once the trees stand.
set spine [add_buffer clk_spine_head $axis_x $tap_y $tap]
set gates [add_buffer clk_spine_gates $axis_x $tap_y $spine]
set registers [add_buffer clk_spine_registers $axis_x $tap_y $spine]
foreach iterm $spine_sinks {
    $iterm disconnect
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        $iterm connect $gates
    } else {
        $iterm connect $registers
    }
}
set trunk_nets [concat [list $clock_net] $trunk_nets]
global_connect

# trunk wiring rule
# Double spacing alone: the router writes wider trunk wires at the least width, as taper, since
# the cuts below them would have to be as wide.
create_ndr -name clock_trunk -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
foreach inst [$block getInsts] {
    if {[string match clk_trunk_* [$inst getName]] || [regexp {^clk_u_engine\d_\d+$} [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
foreach net $trunk_nets {
    set_dont_touch [get_nets [$net getName]]
}

# nets for the tree builder
# Every clock gate's output is listed too, since a net behind a gate gets a tree only when it is
# named. ring_clk gets an ordinary tree from its port.
set tree_nets [list [$gates getName] [$registers getName] [[[$block findBTerm ring_clk] getNet] getName]]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -repair_clock_nets -max_skew 30]
if {[info exists ::env(CTS_BUF_LIST)]} {
    lappend ::env(CTS_ARGS) -buf_list $::env(CTS_BUF_LIST)
}

set report [open $::env(REPORTS_DIR)/4_clock_trunk.txt w]
puts $report "clk trunk cells, um"
puts $report [join $::trunk_report "\n"]
puts $report "spine sinks [llength $spine_sinks], tree nets [llength $tree_nets]"
close $report
