proc scan_input_of {block inst} {
    # spare flops stay off the chains until a metal-only change takes one
    if {[string match spare_* [$inst getName]]} {
        return ""
    }
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        return [$inst findITerm SI]
    }
    if {[string match DFFASRHQN* $master]} {
        set mux [$block findInst [$inst getName]_scan_mux]
        if {$mux eq "NULL"} {
            return ""
        }
        return [$mux findITerm A2]
    }
    return ""
}

proc is_repeater {inst} {
    if {[string match spare_* [$inst getName]]} {
        return 0
    }
    set master [[$inst getMaster] getName]
    expr {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]}
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# The next scan input behind a net, or the load on the net that leads to the chain's output port
# or to a hardened block's scan input, which keeps the repeaters and their sense on the way.
proc next_stage {net chain} {
    set front {}
    foreach iterm [net_loads $net] {
        lappend front [list $iterm $iterm]
    }
    for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
        foreach entry $front {
            lassign $entry iterm first
            if {[dict exists $::scan_inputs [$iterm getId]]} {
                return [list flop [dict get $::scan_inputs [$iterm getId]]]
            }
        }
        foreach entry $front {
            lassign $entry iterm first
            if {[[[$iterm getInst] getMaster] isBlock] && [string match {scan_in\[*} [[$iterm getMTerm] getName]]} {
                return [list block $first]
            }
        }
        set further {}
        foreach entry $front {
            lassign $entry iterm first
            set inst [$iterm getInst]
            if {![is_repeater $inst]} continue
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL"} continue
            foreach term [$out getBTerms] {
                if {[$term getName] eq "scan_out\[$chain\]"} {
                    return [list tail $first]
                }
            }
            foreach load [net_loads $out] {
                lappend further [list $load $first]
            }
        }
        set front $further
    }
    return [list none {}]
}

# head net, flops in order, and the load that ends the stretch
proc follow_chain {block chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set head ""
    set order {}
    while {1} {
        lassign [next_stage $net $chain] kind found
        if {$kind eq "flop"} {
            if {$head eq ""} {
                set head [[scan_input_of $block [$block findInst $found]] getNet]
            }
            if {[llength $order] > [dict size $::scan_inputs]} {
                error "scan_leaves: chain $chain loops at $found"
            }
            lappend order $found
            set net [[[$block findInst $found] findITerm QN] getNet]
        } elseif {$kind eq "tail" || $kind eq "block"} {
            return [list $head $order $found $kind]
        } else {
            error "scan_leaves: chain $chain stops at net [$net getName]"
        }
    }
}

proc port_point {block name} {
    set box [[$block findBTerm $name] getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Leaves of a set of flops, as {leaf x y count}, by the centre of their flops.
proc leaf_centres {names} {
    set leaves [dict create]
    foreach name $names {
        dict lappend leaves [lindex [dict get $::scan_flops $name] 2] $name
    }
    set centres {}
    dict for {leaf members} $leaves {
        set sx 0.0
        set sy 0.0
        foreach name $members {
            set sx [expr {$sx + [lindex [dict get $::scan_flops $name] 0]}]
            set sy [expr {$sy + [lindex [dict get $::scan_flops $name] 1]}]
        }
        lappend centres [list $leaf [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}] \
            [llength $members]]
    }
    return $centres
}

# A band of leaves walked out from the port along one half and back along the other. along and
# across are the indices (1 for x, 2 for y) of the walk's axis and of the axis that splits it;
# outward is 1 where the walk goes out towards higher values.
proc band_walk {centres along across outward} {
    set centres [lsort -real -index $across $centres]
    set half [expr {[llength $centres] / 2}]
    set out [lsort -real -index $along [lrange $centres $half end]]
    set back [lsort -real -index $along [lrange $centres 0 $half-1]]
    if {$outward} {
        set back [lreverse $back]
    } else {
        set out [lreverse $out]
    }
    concat $out $back
}

# The flops of a walk of leaves, each leaf in a nearest-next path from where the last one ended.
# A synchroniser's first stage takes its second stage along at once.
proc flop_sequence {walk names start} {
    set members [dict create]
    foreach name $names {
        dict lappend members [lindex [dict get $::scan_flops $name] 2] $name
    }
    set partner [dict create]
    foreach name $names {
        if {[regexp {^(.*sync)\.capture\$} $name -> sync]} {
            set second [lsearch -inline -glob $names "$sync.q\$*"]
            if {$second eq ""} {
                error "scan_leaves: $name has no second stage among its chain's flops"
            }
            dict set partner $name $second
        }
    }
    set seconds [dict values $partner]
    set sequence {}
    set here $start
    foreach entry $walk {
        set left [lmap name [dict get $members [lindex $entry 0]] {
            if {$name in $seconds} continue
            set name
        }]
        while {[llength $left]} {
            set best 0
            set best_distance 1e30
            for {set i 0} {$i < [llength $left]} {incr i} {
                set d [distance $here [dict get $::scan_flops [lindex $left $i]]]
                if {$d < $best_distance} {
                    set best $i
                    set best_distance $d
                }
            }
            set name [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend sequence $name
            set here [dict get $::scan_flops $name]
            if {[dict exists $partner $name]} {
                lappend sequence [dict get $partner $name]
                set here [dict get $::scan_flops [dict get $partner $name]]
            }
        }
    }
    return $sequence
}

# Once every flop hangs from a leaf of the tree, the chains are stitched again so that a hop joins
# two flops of one leaf wherever it can. A chain's stretch runs from its scan_in port to its
# scan_out port, or to a hardened block's scan input where the chain goes on inside the block,
# which is left as it is. With pooled set, the chains' flops are shared out again in bands across
# the block at the chains' present lengths; otherwise each chain keeps its own flops.
proc scan_leaves {chains pooled report_file} {
    set block [ord::get_db_block]

    # scan flops and their leaves
    set ::scan_inputs [dict create]
    set ::scan_flops [dict create]
    foreach inst [$block getInsts] {
        set input [scan_input_of $block $inst]
        if {$input eq ""} continue
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL"} {
            error "scan_leaves: [$inst getName] has no clock"
        }
        lassign [$inst getLocation] x y
        dict set ::scan_flops [$inst getName] [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$clock getName]]
        dict set ::scan_inputs [$input getId] [$inst getName]
    }

    # present chains
    set heads [dict create]
    set tails [dict create]
    set ends [dict create]
    set owned [dict create]
    foreach chain $chains {
        lassign [follow_chain $block $chain] head order tail end
        if {$head eq ""} {
            error "scan_leaves: chain $chain has no flops"
        }
        dict set heads $chain $head
        dict set tails $chain $tail
        dict set ends $chain $end
        dict set owned $chain $order
    }

    # the port's edge sets the walk's axis
    set die [$block getDieArea]
    set box [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
        [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
    set port [port_point $block scan_in\[[lindex $chains 0]\]]
    lassign $port px py
    lassign $box x0 y0 x1 y1
    set edges [list [list west [expr {$px - $x0}]] [list east [expr {$x1 - $px}]] \
        [list south [expr {$py - $y0}]] [list north [expr {$y1 - $py}]]]
    set edge [lindex [lsort -real -index 1 $edges] 0 0]
    switch $edge {
        east { set along 1; set across 2; set outward 0 }
        west { set along 1; set across 2; set outward 1 }
        north { set along 2; set across 1; set outward 0 }
        south { set along 2; set across 1; set outward 1 }
    }

    # new orders
    set orders [dict create]
    if {$pooled} {
        set pool {}
        foreach chain $chains {
            lappend pool {*}[dict get $owned $chain]
        }
        # bands across the walk's axis, one a chain, at the chains' lengths
        set centres [lsort -real -index $across [leaf_centres $pool]]
        set bands [dict create]
        set before 0
        set index 0
        set bound [llength [dict get $owned [lindex $chains 0]]]
        foreach entry $centres {
            set size [lindex $entry 3]
            if {$before + $size / 2.0 > $bound && $index < [llength $chains] - 1} {
                incr index
                set bound [expr {$bound + [llength [dict get $owned [lindex $chains $index]]]}]
            }
            dict lappend bands $index $entry
            incr before $size
        }
        set walk {}
        for {set i 0} {$i < [llength $chains]} {incr i} {
            if {[dict exists $bands $i]} {
                lappend walk {*}[band_walk [dict get $bands $i] $along $across $outward]
            }
        }
        set sequence [flop_sequence $walk $pool [port_point $block scan_in\[[lindex $chains 0]\]]]
        set start 0
        foreach chain $chains {
            set length [llength [dict get $owned $chain]]
            set order [lrange $sequence $start [expr {$start + $length - 1}]]
            if {[regexp {sync\.capture\$} [lindex $order end]]} {
                error "scan_leaves: chain $chain would end on a synchroniser's first stage"
            }
            dict set orders $chain $order
            incr start $length
        }
    } else {
        foreach chain $chains {
            set names [dict get $owned $chain]
            set port [port_point $block scan_in\[$chain\]]
            if {[dict get $ends $chain] eq "block"} {
                # a segment ahead of a block walks its leaves out from the port towards the block
                set walk {}
                foreach entry [leaf_centres $names] {
                    lappend walk [list [distance $port [lrange $entry 1 2]] $entry]
                }
                set walk [lmap pair [lsort -real -index 0 $walk] { lindex $pair 1 }]
            } else {
                set walk [band_walk [leaf_centres $names] $along $across $outward]
            }
            dict set orders $chain [flop_sequence $walk $names $port]
        }
    }

    # stitching
    foreach chain $chains {
        foreach name [dict get $owned $chain] {
            set input [scan_input_of $block [$block findInst $name]]
            if {[$input getNet] ne "NULL"} {
                $input disconnect
            }
        }
    }
    set report [open $report_file w]
    set same 0
    set crossings 0
    foreach chain $chains {
        set order [dict get $orders $chain]
        if {[llength $order] != [llength [dict get $owned $chain]]} {
            error "scan_leaves: chain $chain would change its length"
        }
        set previous [dict get $heads $chain]
        set previous_leaf ""
        set chain_crossings 0
        foreach name $order {
            set inst [$block findInst $name]
            [scan_input_of $block $inst] connect $previous
            set leaf [lindex [dict get $::scan_flops $name] 2]
            if {$previous_leaf ne ""} {
                if {$leaf eq $previous_leaf} {
                    incr same
                } else {
                    incr crossings
                    incr chain_crossings
                }
            }
            set previous_leaf $leaf
            set previous [[$inst findITerm QN] getNet]
        }
        set tail [dict get $tails $chain]
        $tail disconnect
        $tail connect $previous
        puts $report [format "chain %d: %d flops, %d hops between leaves" $chain [llength $order] $chain_crossings]
    }

    # repeaters that fed only scan inputs before are left without loads
    set removed 0
    for {set round 0} {$round < 10} {incr round} {
        set idle {}
        foreach inst [$block getInsts] {
            if {![is_repeater $inst] || [$inst isFixed]} continue
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL" || (![llength [net_loads $out]] && ![llength [$out getBTerms]])} {
                lappend idle $inst
            }
        }
        if {![llength $idle]} break
        foreach inst $idle {
            set out [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            if {$out ne "NULL" && ![llength [$out getITerms]] && ![llength [$out getBTerms]]} {
                odb::dbNet_destroy $out
            }
            incr removed
        }
    }
    set leaves [llength [lsort -unique [lmap {name flop} $::scan_flops { lindex $flop 2 }]]]
    puts $report [format "leaves %d, hops in one leaf %d, hops between leaves %d, idle repeaters removed %d" \
        $leaves $same $crossings $removed]
    close $report
    puts "scan_leaves: $leaves leaves, $same hops in one leaf, $crossings between leaves, $removed idle repeaters removed"
}
