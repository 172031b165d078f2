# first placement
# A plain global placement gives the flops a place, so that the chains can follow it. The timed
# placement of the next step starts again from the middle with the chains in the netlist.
global_placement -skip_io -density [place_density_with_lb_addon]

# scan chains
# Four chains on clk, one for each pair of scan ports. The flops are split into four bands of
# equal count from south to north. Each chain leaves the port edge along the upper half of its
# band and comes back along the lower half, so both ends lie near the pins. Every stage inverts,
# as the scan flops have only QN.
set chains 4
set lane 5.0

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        set scan_input [$inst findITerm SI]
    } elseif {[string match DFFASRHQN* $master]} {
        set mux [$block findInst [$inst getName]_scan_mux]
        if {$mux eq "NULL"} {
            error "scan_chains: [$inst getName] has no scan multiplexer"
        }
        set scan_input [$mux findITerm A2]
    } else {
        continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $inst $scan_input]
}
if {[llength $flops] < $chains} {
    error "scan_chains: only [llength $flops] scan flops"
}

proc serpentine {flops lane heading} {
    set columns [dict create]
    foreach flop $flops {
        dict lappend columns [expr {int(floor([lindex $flop 0] / $lane))}] $flop
    }
    set keys [lsort -integer [dict keys $columns]]
    if {$heading eq "west"} {
        set keys [lreverse $keys]
    }
    set order {}
    set up 1
    foreach key $keys {
        set column [lsort -real -index 1 [dict get $columns $key]]
        if {!$up} {
            set column [lreverse $column]
        }
        lappend order {*}$column
        set up [expr {!$up}]
    }
    return $order
}

proc port_net {block name} {
    set term [$block findBTerm $name]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "scan_chains: no net on port $name"
    }
    return [$term getNet]
}

set flops [lsort -real -index 1 $flops]
set count [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set band [lsort -real -index 1 $band]
    set half [expr {[llength $band] / 2}]
    set order [concat [serpentine [lrange $band $half end] $lane west] [serpentine [lrange $band 0 $half-1] $lane east]]

    set previous [port_net $block scan_in\[$chain\]]
    foreach flop $order {
        set inst [lindex $flop 2]
        set input [lindex $flop 3]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The port was tied low through a buffer: that buffer now repeats the last stage.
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
    set tie [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $previous
    if {[llength [$tie getITerms]] == 1} {
        set source [[lindex [$tie getITerms] 0] getInst]
        odb::dbInst_destroy $source
        odb::dbNet_destroy $tie
    }
    puts "scan_chains: chain $chain has [llength $order] flops"
}
