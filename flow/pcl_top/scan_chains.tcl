# first placement
# The pins are placed already, so the flow skips this step. A plain global placement gives the
# flops a place, so that the chains can follow it.
global_placement -skip_io -density [place_density_with_lb_addon]

# clock of each scan flop
# The clock pin is traced back through clock gates and buffers to its port.
proc clock_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set block [ord::get_db_block]
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match spare_* $name]} continue
    set reset_stage [regexp {^u_(core|ring)_reset\.} $name]
    if {[string match SDFH* $master]} {
        set scan_input [$inst findITerm SI]
    } elseif {[string match DFFASRHQN* $master]} {
        if {$reset_stage} continue
        set mux [$block findInst ${name}_scan_mux]
        if {$mux eq "NULL"} {
            error "scan_chains: $name has no scan multiplexer"
        }
        set scan_input [$mux findITerm A2]
    } else {
        continue
    }
    if {$reset_stage} {
        error "scan_chains: reset synchroniser stage $name is a scan flop"
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $port]} {
        error "scan_chains: $name is clocked from '$port'"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $port [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $inst $scan_input]
}

proc port_net {block name} {
    set term [$block findBTerm $name]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "scan_chains: no net on port $name"
    }
    return [$term getNet]
}

# engine segments
# Each engine chain takes a segment of the spine's clk flops in front of the engine's scan input,
# from the flops nearest that engine's scan pins, so that the chains share the clk flops evenly.
# The engines take their flops in turn, and each engine's flops are cut into bands across its
# four pins, the lowest band for the lowest pin. Synchronisers stay on chain 16 whole.
set segment_size $::env(PCL_SCAN_SEGMENT)
set engines {}
for {set engine 0} {$engine < 4} {incr engine} {
    set inst [$block findInst u_engine$engine]
    if {$inst eq "NULL"} {
        error "scan_chains: no u_engine$engine"
    }
    set sx 0.0
    set sy 0.0
    foreach i {0 1 2 3} {
        set box [[$inst findITerm scan_in\[$i\]] getBBox]
        set sx [expr {$sx + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] / 4.0}]
        set sy [expr {$sy + [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] / 4.0}]
    }
    lappend engines [list $engine $inst $sx $sy]
}

set free {}
foreach flop [dict get $domains clk] {
    if {[regexp {sync\.(capture|q)\$} [[lindex $flop 2] getName]]} continue
    lappend free $flop
}
set taken [dict create]
foreach entry $engines {
    dict set taken [lindex $entry 0] {}
}
for {set turn 0} {$turn < 4 * $segment_size} {incr turn} {
    foreach entry $engines {
        lassign $entry engine inst px py
        set best -1
        set best_distance 1e30
        for {set k 0} {$k < [llength $free]} {incr k} {
            lassign [lindex $free $k] fx fy
            set d [expr {abs($fx - $px) + abs($fy - $py)}]
            if {$d < $best_distance} {
                set best $k
                set best_distance $d
            }
        }
        if {$best < 0} {
            error "scan_chains: too few spine flops for the engine segments"
        }
        dict lappend taken $engine [lindex $free $best]
        set free [lreplace $free $best $best]
    }
}
set segmented [dict create]
foreach entry $engines {
    lassign $entry engine inst
    set flops [lsort -real -index 1 [dict get $taken $engine]]
    foreach i {0 1 2 3} {
        set band [lrange $flops [expr {$i * $segment_size}] [expr {($i + 1) * $segment_size - 1}]]
        set pin [$inst findITerm scan_in\[$i\]]
        set previous [$pin getNet]
        if {$previous eq "NULL"} {
            error "scan_chains: u_engine$engine/scan_in\[$i\] has no net"
        }
        $pin disconnect

        # from the port side, farthest from the pin first
        lassign $entry engine inst px py
        set band [lsort -real -decreasing -command [list apply {{px py a b} {
            set da [expr {abs([lindex $a 0] - $px) + abs([lindex $a 1] - $py)}]
            set db [expr {abs([lindex $b 0] - $px) + abs([lindex $b 1] - $py)}]
            expr {$da < $db ? -1 : ($da > $db ? 1 : 0)}
        }} $px $py] $band]
        foreach flop $band {
            set input [lindex $flop 3]
            if {[$input getNet] ne "NULL"} {
                $input disconnect
            }
            $input connect $previous
            set previous [[[lindex $flop 2] findITerm QN] getNet]
            dict set segmented [[lindex $flop 2] getName] 1
        }
        $pin connect $previous
        puts "scan_chains: chain [expr {4 * $engine + $i}] has $segment_size spine flops ahead of u_engine$engine"
    }
}
set rest {}
foreach flop [dict get $domains clk] {
    if {![dict exists $segmented [[lindex $flop 2] getName]]} {
        lappend rest $flop
    }
}
dict set domains clk $rest

# chains
# Chain 16 holds the rest of the clk flops and chain 17 the ring_clk flops. Each starts at its port at the
# spine's foot, runs north through the west half of its flops and comes back south through the
# east half. Every stage inverts, as the scan flops have only QN.
set ties {}
foreach {chain clock} {16 clk 17 ring_clk} {
    set flops [dict get $domains $clock]
    if {[llength $flops] < 2} {
        error "scan_chains: [llength $flops] scan flops on $clock"
    }
    set flops [lsort -real -index 0 $flops]
    set half [expr {[llength $flops] / 2}]
    set order [concat [lsort -real -index 1 [lrange $flops 0 $half-1]] \
        [lsort -real -decreasing -index 1 [lrange $flops $half end]]]

    # Every stage of a synchroniser but the last must feed the next stage and nothing else, so
    # each first stage is followed on the chain by its own second stage and never ends a chain.
    set stages [dict create]
    foreach flop $order {
        set name [[lindex $flop 2] getName]
        if {[regexp {^(.*sync)\.q\$} $name -> sync]} {
            dict set stages $sync $flop
        }
    }
    set paired {}
    foreach flop $order {
        set name [[lindex $flop 2] getName]
        if {[regexp {^(.*sync)\.q\$} $name -> sync]} continue
        lappend paired $flop
        if {[regexp {^(.*sync)\.capture\$} $name -> sync]} {
            if {![dict exists $stages $sync]} {
                error "scan_chains: $name has no second stage on chain $chain"
            }
            lappend paired [dict get $stages $sync]
        }
    }
    if {[llength $paired] != [llength $order]} {
        error "scan_chains: a synchroniser on chain $chain lost a stage"
    }
    set order $paired

    set previous [port_net $block scan_in\[$chain\]]
    foreach flop $order {
        set input [lindex $flop 3]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $previous
        set previous [[[lindex $flop 2] findITerm QN] getNet]
    }

    # the buffer that held the port low now repeats the last stage
    set output [port_net $block scan_out\[$chain\]]
    set driver ""
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} {
        error "scan_chains: scan_out\[$chain\] has no buffer to reuse"
    }
    lappend ties [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $previous
    puts "scan_chains: chain $chain has [llength $order] flops on $clock"
}

# the tie cell that held the ports low
foreach tie [lsort -unique $ties] {
    if {[llength [$tie getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
        odb::dbNet_destroy $tie
    }
}
