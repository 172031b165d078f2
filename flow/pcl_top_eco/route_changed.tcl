proc elapsed {start} {
    return [format "%.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
}

proc via_named {name} {
    set via [[ord::get_db_tech] findVia $name]
    if {$via eq "NULL"} {
        set via [[ord::get_db_block] findVia $name]
    }
    return $via
}

proc wire_shapes {wire} {
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lappend shapes [list via [$via getName] {*}[$shape getViaXY]]
        } else {
            set box [$shape getBox]
            lappend shapes [list [[$shape getTechLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}

proc special_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lappend shapes [list via [$via getName] {*}[$box getViaXY]]
            } else {
                lappend shapes [list [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}

# The net's wire becomes special wire of the same shapes. The router neither moves nor reroutes
# special wire, where it pushes regular wire aside and reroutes any net with wire above the top
# layer of its call. FIXED wire alone stalls it.
proc wire_to_special {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes [wire_shapes $wire]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape - name x y
            odb::dbSBox_create $swire [via_named $name] $x $y NONE
        } else {
            lassign $shape name x1 y1 x2 y2
            odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $name] $x1 $y1 $x2 $y2 NONE
        }
    }
    odb::dbWire_destroy $wire
    return $shapes
}

# A copy of a wire is made on a net of its own and detached, so that no router sees it. The net
# lives until the copy is attached again, since its destruction takes the copy with it.
proc copy_wire {wire} {
    global holders
    set name eco_copy_[llength $holders]
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "eco route: the design has a net $name already"
    }
    set holder [odb::dbNet_create [ord::get_db_block] $name]
    $holder setSpecial
    lappend holders $holder
    set copy [odb::dbWire_create $holder]
    $copy append $wire
    $copy detach
    return $copy
}

proc layer_index {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        error "eco route: $name is not a routing layer"
    }
    return [$layer getRoutingLevel]
}

proc shape_level {shape} {
    if {[lindex $shape 0] eq "via"} {
        return [[[via_named [lindex $shape 1]] getTopLayer] getRoutingLevel]
    }
    return [[[ord::get_db_tech] findLayer [lindex $shape 0]] getRoutingLevel]
}

# M1 holds the pins, so it is open to every range, as are the vias up to the top of the range
proc in_range {shape bottom_level top_level} {
    set level [shape_level $shape]
    if {[lindex $shape 0] eq "via"} {
        return [expr {$level <= $top_level}]
    }
    return [expr {$level == 1 || ($level >= $bottom_level && $level <= $top_level)}]
}

# Pins, wire segments and vias of a net are joined where they touch on a layer. The net is open
# when its pins fall into more than one piece, and has loose wire when a piece has no pin.
proc wiring_pieces {net} {
    set boxes {}
    set owner 0
    foreach iterm [$net getITerms] {
        set geometries [$iterm getGeometries]
        if {$geometries eq {}} {
            set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            error "eco route: pin $pin has no shape"
        }
        foreach item $geometries {
            lassign $item layer rect
            lappend boxes [list $owner [$layer getName] \
                [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        incr owner
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list $owner [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        incr owner
    }
    set pins $owner
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [wire_shapes $wire] {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape - name x y
                foreach box [[via_named $name] getBoxes] {
                    if {[[$box getTechLayer] getType] eq "ROUTING"} {
                        lappend boxes [list $owner [[$box getTechLayer] getName] \
                            [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    }
                }
            } else {
                lappend boxes [list $owner {*}$shape]
            }
            incr owner
        }
    }

    for {set i 0} {$i < $owner} {incr i} {
        set root($i) $i
    }
    set count [llength $boxes]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $boxes $i] a layer ax1 ay1 ax2 ay2
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $boxes $j] b other bx1 by1 bx2 by2
            if {$layer ne $other || $ax1 > $bx2 || $bx1 > $ax2 || $ay1 > $by2 || $by1 > $ay2} {
                continue
            }
            while {$root($a) != $a} {
                set a $root($a)
            }
            while {$root($b) != $b} {
                set b $root($b)
            }
            set root($b) $a
        }
    }
    set pin_pieces {}
    set pieces {}
    for {set i 0} {$i < $owner} {incr i} {
        set top $i
        while {$root($top) != $top} {
            set top $root($top)
        }
        if {$i < $pins} {
            lappend pin_pieces $top
        }
        lappend pieces $top
    }
    set pin_pieces [lsort -unique $pin_pieces]
    set loose [expr {[llength [lsort -unique $pieces]] - [llength $pin_pieces]}]
    return [list [llength $pin_pieces] $loose]
}

# a report that has lines of another kind is not counted as clean
proc violation_count {file} {
    if {![file exists $file]} {
        error "eco route: no report $file"
    }
    set count 0
    set report [open $file]
    while {[gets $report line] >= 0} {
        if {[regexp {^violation type: } $line]} {
            incr count
        } elseif {![regexp {^\s*$|^\s+(srcs|bbox|comment)\M} $line]} {
            close $report
            error "eco route: cannot read line '$line' of $file"
        }
    }
    close $report
    return $count
}

# tool parts
# A file of the layout tool's own commands, named by ECO_ROUTE_PARTS, can define hold_layers and
# free_layers, which hold a group's nets to its range while they are routed, and wiring_faults,
# which counts the tool's own wiring faults. Without the hold the router takes what layers it
# likes, and nets that leave their range fail the check below.
if {[info exists ::env(ECO_ROUTE_PARTS)]} {
    source $::env(ECO_ROUTE_PARTS)
    puts "eco route: tool parts from $::env(ECO_ROUTE_PARTS)"
}
foreach part {hold_layers free_layers wiring_faults} {
    if {[info procs $part] eq ""} {
        puts "eco route: no $part"
    }
}

set begin [clock milliseconds]
set start $begin
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set reports $::env(ECO_REPORTS)
file mkdir $reports
set holders {}
puts "eco route: read [elapsed $start]"

# net list
set listed [dict create]
set groups [dict create]
set list [open $::env(ECO_NET_LIST)]
while {[gets $list line] >= 0} {
    if {[regexp {^\s*(#.*)?$} $line]} {
        continue
    }
    # names keep their DEF escapes, so the line is split by pattern, not as a Tcl list
    if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> name bottom top]} {
        error "eco route: cannot read line '$line' of $::env(ECO_NET_LIST)"
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco route: net $name of the list is not in the design"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        error "eco route: net $name of the list is a special or supply net"
    }
    if {[dict exists $listed $name]} {
        error "eco route: net $name is listed twice"
    }
    # M1 holds the pins and is not routed on
    if {[layer_index $bottom] < 2 || [layer_index $bottom] > [layer_index $top]} {
        error "eco route: net $name has the layer range $bottom to $top"
    }
    dict set listed $name $net
    dict lappend groups [list [layer_index $top] [layer_index $bottom] $bottom $top] $net
}
close $list
if {[dict size $listed] == 0} {
    error "eco route: $::env(ECO_NET_LIST) lists no net"
}

# hold every other net
# Each held wire is also copied, so that the checks at the end and the DEF see the whole design
# in regular wiring again.
set start [clock milliseconds]
set held [dict create]
set shape_count 0
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $listed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted [$net getName]
        }
        dict set held $net {{} {}}
    } else {
        set copy [copy_wire $wire]
        set shapes [wire_to_special $net]
        dict set held $net [list $copy $shapes]
        incr shape_count [llength $shapes]
    }
    $net setSpecial
}
set changed 0
dict for {net item} $held {
    if {[special_shapes $net] ne [lindex $item 1]} {
        puts "eco route: held net [$net getName] differs from its wiring"
        incr changed
    }
}
puts "eco route: held [dict size $held] nets with $shape_count shapes, $changed changed\
    ([elapsed $start])"
if {$changed > 0} {
    error "eco route: $changed held nets lost their shapes"
}
if {$unrouted ne {}} {
    error "eco route: nets of more than one pin with no wire are not listed: $unrouted"
}

# Wire that a listed net already has is kept, and waits as special wire while other groups are
# routed. An ID bit that is moved to the other tie cell keeps its upper wire this way.
set kept [dict create]
dict for {name net} $listed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        dict set kept $name [list [copy_wire $wire] [wire_shapes $wire]]
        wire_to_special $net
        puts "eco route: $name keeps [llength [lindex [dict get $kept $name] 1]] shapes of its wire"
    }
    $net setSpecial
}

# Groups go narrowest range first. Nets of later groups wait as special nets, so that each call
# routes its own nets alone, and a routed group is held before the next.
set routed [dict create]
set faults 0
set group 0
foreach range [lsort -integer -index 0 [lsort -integer -index 1 [dict keys $groups]]] {
    lassign $range top_level bottom_level bottom top
    incr group
    set nets [dict get $groups $range]

    # A range of one layer runs one way only, which global route cannot use, and the router
    # reroutes every net with wire above the top layer of its call. The calls therefore reach
    # one layer above the range and over any kept wire, and hold_layers holds the nets to the
    # range. That hold is not strict (the way into a pin may leave it), so every new shape is
    # checked below.
    set upper_level [expr {max($top_level, $bottom_level + 1)}]
    foreach net $nets {
        set name [$net getName]
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        if {[dict exists $kept $name]} {
            lassign [dict get $kept $name] copy shapes
            $copy attach $net
            foreach shape $shapes {
                set upper_level [expr {max($upper_level, [shape_level $shape])}]
            }
        }
    }
    set upper [[[ord::get_db_tech] findRoutingLayer $upper_level] getName]
    puts "eco route: group $group, [llength $nets] nets on $bottom to $top,\
        routed within $bottom to $upper"

    set start [clock milliseconds]
    set_routing_layers -signal $bottom-$upper -clock $bottom-$upper
    if {[info procs hold_layers] ne ""} {
        hold_layers $nets $bottom $top
    }
    global_route -congestion_report_file $reports/congestion_$group.rpt \
        -guide_file $reports/route_$group.guide
    puts "eco route: group $group global route [elapsed $start]"

    set start [clock milliseconds]
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $upper \
        -output_drc $reports/route_drc_$group.rpt -verbose 1
    if {[info procs free_layers] ne ""} {
        free_layers $nets
    }
    set violations [violation_count $reports/route_drc_$group.rpt]
    puts "eco route: group $group detailed route [elapsed $start], $violations violations"
    incr faults $violations

    foreach net $nets {
        set name [$net getName]
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                puts "eco route: $name has no wire"
                incr faults
            }
            $net setSpecial
            continue
        }
        set shapes [wire_shapes $wire]
        set old {}
        if {[dict exists $kept $name]} {
            set old [lindex [dict get $kept $name] 1]
        }
        foreach shape $shapes {
            if {$shape ni $old && ![in_range $shape $bottom_level $top_level]} {
                puts "eco route: $name has new [lindex $shape 0] outside $bottom to $top: $shape"
                incr faults
            }
        }
        foreach shape $old {
            if {$shape ni $shapes && ![in_range $shape $bottom_level $top_level]} {
                puts "eco route: $name lost kept [lindex $shape 0] outside $bottom to $top: $shape"
                incr faults
            }
        }
        dict set routed $name [list [copy_wire $wire] $shapes $bottom $top]
        wire_to_special $net
        $net setSpecial
    }
}
if {$faults > 0} {
    error "eco route: $faults faults in routing, see above"
}

# give back the wires
set start [clock milliseconds]
set changed 0
dict for {net item} $held {
    lassign $item copy shapes
    if {[special_shapes $net] ne $shapes} {
        puts "eco route: held net [$net getName] was moved by the router"
        incr changed
    }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {$copy ne {}} {
        $copy attach $net
    }
}
dict for {name net} $listed {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[dict exists $routed $name]} {
        [lindex [dict get $routed $name] 0] attach $net
    }
}
foreach holder $holders {
    odb::dbNet_destroy $holder
}
dict for {net item} $held {
    set wire [$net getWire]
    if {($wire eq "NULL" ? {} : [wire_shapes $wire]) ne [lindex $item 1]} {
        puts "eco route: held net [$net getName] changed on its way back to regular wire"
        incr changed
    }
}
dict for {name item} $routed {
    if {[wire_shapes [[dict get $listed $name] getWire]] ne [lindex $item 1]} {
        puts "eco route: $name changed on its way back to regular wire"
        incr changed
    }
}
puts "eco route: $changed of [dict size $held] held and [dict size $routed] routed nets changed\
    ([elapsed $start])"

# checks
set start [clock milliseconds]
set opens 0
set checked 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    incr checked
    lassign [wiring_pieces $net] pieces loose
    if {$pieces > 1 || $loose > 0} {
        puts "eco route: [$net getName] has its pins in $pieces pieces, and $loose pieces of\
            wire without a pin"
        incr opens
    }
}
puts "eco route: $opens of $checked nets open or with loose wire"
if {[info procs wiring_faults] ne ""} {
    incr opens [wiring_faults]
}
drt::check_drc -output_file $reports/drc.rpt
set violations [violation_count $reports/drc.rpt]
set category [$block findMarkerCategory DRC]
if {$category eq "NULL"} {
    error "eco route: check_drc left no markers category"
}
set markers [$category getMarkerCount]
puts "eco route: $opens wiring faults, check_drc $violations violations and $markers markers\
    ([elapsed $start])"

set units [$block getDbUnitsPerMicron]
set report [open $reports/routed_nets.txt w]
puts $report [format "%-50s %-7s %5s %5s %5s  %s" net range given new vias "um by layer"]
dict for {range nets} $groups {
    foreach net $nets {
        set name [$net getName]
        set shapes {}
        if {[dict exists $routed $name]} {
            set shapes [lindex [dict get $routed $name] 1]
        }
        set old {}
        if {[dict exists $kept $name]} {
            set old [lindex [dict get $kept $name] 1]
        }
        set new 0
        set vias 0
        set lengths [dict create]
        foreach shape $shapes {
            if {$shape ni $old} {
                incr new
            }
            if {[lindex $shape 0] eq "via"} {
                incr vias
            } else {
                lassign $shape layer x1 y1 x2 y2
                set length [expr {abs(($x2 - $x1) - ($y2 - $y1)) / double($units)}]
                if {![dict exists $lengths $layer]} {
                    dict set lengths $layer 0
                }
                dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
            }
        }
        set by_layer {}
        foreach layer [lsort [dict keys $lengths]] {
            lappend by_layer [format "%s %.2f" $layer [dict get $lengths $layer]]
        }
        puts $report [format "%-50s %-7s %5d %5d %5d  %s" $name [join [lrange $range 2 3] -] \
            [llength $old] $new $vias [join $by_layer ", "]]
    }
}
close $report

if {$changed > 0 || $opens > 0 || $violations > 0 || $markers > 0} {
    error "eco route: $changed nets changed, $opens wiring faults, $violations violations"
}

write_def $::env(ECO_ROUTED_DEF)
puts "eco route: done in [elapsed $begin]"
