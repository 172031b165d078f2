source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
source $::env(ECO_NETS)

proc microns {value} {
    return [format %.3f [ord::dbu_to_microns $value]]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_named {role} {
    set name [dict get $::eco_nets $role]
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco: the net $name ($role) is not in the database"
    }
    return $net
}

proc inst_named {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name"
    }
    return $inst
}

# the one flop of the ring node whose name is the register's, with the synthesis suffix
proc node_register {name} {
    set found {}
    foreach inst [$::block getInsts] {
        set inst_name [$inst getName]
        if {[string first "u_ring_node.$name\$" $inst_name] == 0 && [string match {*DFF*} [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] registers named u_ring_node.$name"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The port or cell output that a clock, reset or enable net comes from, through buffers and
# inverters, and the number of inversions on the way.
proc source_of {net} {
    set inversions 0
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach term [$net getBTerms] {
            return [list [$term getName] $inversions]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [list "" $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return [list "[$inst getName]/[[$driver getMTerm] getName]" $inversions]
        }
        if {[string match *INV* $master]} {
            incr inversions
        }
        set net [pin_net $inst A]
    }
    return [list "" $inversions]
}

proc source_port {net} {
    return [lindex [source_of $net] 0]
}

# connectivity before the change
set start_pins {}
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set start_pins [$net getName] [lsort $pins]
}

# spare clusters
# Clusters are taken in the order of their distance from the ring node's registers, so that
# clusters 0 and 1, at the ring node, come first.
set node_x 0
set node_y 0
set node_count 0
set spares {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_(\d+)_(.+)$} $name -> cluster role]} {
        regsub {_\d+$} $role {} kind
        dict lappend spares $cluster [list $kind $inst]
    } elseif {[string match u_ring_node.* $name] && [string match {*DFF*} [[$inst getMaster] getName]]} {
        lassign [centre_of $inst] x y
        incr node_x $x
        incr node_y $y
        incr node_count
    }
}
set node_centre [list [expr {$node_x / $node_count}] [expr {$node_y / $node_count}]]
set cluster_order {}
dict for {cluster cells} $spares {
    set sum_x 0
    set sum_y 0
    foreach entry $cells {
        lassign [centre_of [lindex $entry 1]] x y
        incr sum_x $x
        incr sum_y $y
    }
    set centre [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
    lappend cluster_order [list [distance $centre $node_centre] $cluster]
}
set cluster_order [lmap entry [lsort -integer -index 0 $cluster_order] { lindex $entry 1 }]
puts "eco: ring node registers at [microns [lindex $node_centre 0]] [microns [lindex $node_centre 1]] um, clusters by distance: $cluster_order"

# A role is served from the nearest cluster that still has that kind of cell; a cell from a
# cluster other than the first two is reported with its reason.
set used {}
set used_notes {}
proc take_spare {kind purpose} {
    foreach cluster [lrange $::cluster_order 0 1] {
        foreach entry [dict get $::spares $cluster] {
            lassign $entry entry_kind inst
            if {$entry_kind eq $kind && $inst ni $::used} {
                lappend ::used $inst
                lappend ::used_notes [list $inst $purpose]
                return $inst
            }
        }
    }
    foreach cluster [lrange $::cluster_order 2 end] {
        foreach entry [dict get $::spares $cluster] {
            lassign $entry entry_kind inst
            if {$entry_kind eq $kind && $inst ni $::used} {
                lappend ::used $inst
                lappend ::used_notes [list $inst "$purpose (clusters [lrange $::cluster_order 0 1] have no $kind left)"]
                return $inst
            }
        }
    }
    error "eco: no spare $kind left for $purpose"
}

# A spare input leaves its tie for the signal. Spares, ID cells and tie nets are dont_touch, which
# is lifted for the edit and set again after it.
proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_kept
    }
    set net_kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_kept
    $inst setDoNotTouch $kept
}

set new_nets {}
proc new_net {name} {
    if {[$::block findNet $name] ne "NULL" || [$::block findInst $name] ne "NULL"} {
        error "eco: the name $name is taken"
    }
    set net [odb::dbNet_create $::block $name]
    lappend ::new_nets $net
    return $net
}

proc gate {kind purpose output inputs} {
    set inst [take_spare $kind $purpose]
    foreach {pin net} $inputs {
        connect_pin $inst $pin $net
    }
    connect_pin $inst Y $output
    return $inst
}

# nets that the change taps, found by their function (find_nets.py)
set write_accept [net_named write_accept]
set address_1_n [net_named register_address_1_n]
set data_1_n [net_named frame_data_1_n]
set data_2_n [net_named frame_data_2_n]
set data_3_n [net_named frame_data_3_n]
set read_select_n [net_named read_select_n]
set writable_address [net_named writable_address]
set read_data_1 [net_named read_data_1]
set copy_enable [net_named copy_enable]
set read_mux [inst_named [dict get $eco_nets read_data_1_mux]]

# next state
# hold_copies loads at a taken write to CONTROL (address bit 1 low, as ERRORS is the only other
# writable register) with data bit 1 when data bits 3:2 are low, and with 0 otherwise.
set hold_n [new_net hold_copies_n]
set write_control_n [new_net hold_copies_write_n]
set write_control [new_net hold_copies_write]
set data_high [new_net hold_copies_data_high]
set value_n [new_net hold_copies_value_n]
set next [new_net hold_copies_next]
gate nand "write to CONTROL, low" $write_control_n [list A $write_accept B $address_1_n]
gate inv "write to CONTROL" $write_control [list A $write_control_n]
gate nand "data bit 2 or 3 set" $data_high [list A $data_2_n B $data_3_n]
gate or "hold value, low" $value_n [list A $data_1_n B $data_high]
gate aoi22 "next state" $next [list A1 $write_control A2 $value_n B1 $write_control_n B2 $hold_n]

# the register
set flop [take_spare reset_flop "hold_copies register"]
regsub {reset_flop$} [$flop getName] reset_flop_scan_mux mux_name
set mux [inst_named $mux_name]
if {[lsearch -exact $used $mux] < 0} {
    lappend used $mux
    lappend used_notes [list $mux "scan multiplexer of hold_copies"]
}
set flop_centre [centre_of $flop]

# clock, reset and scan enable nets
# Each comes from the net of its signal with the nearest pin to the cell that it feeds, among the
# nets whose wiring stays on M1 to M4. A net with wires from V4 up would be routed again without
# them, and the change must keep every wire and via from V4 up.
proc top_metal {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set top 0
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set layer [expr {$via eq "NULL" ? [[[$shape getVia] getTopLayer] getName] : [[$via getTopLayer] getName]}]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {[regexp {^M(\d+)$} $layer -> level] && $level > $top} {
            set top $level
        }
    }
    return $top
}

proc nearest_net {candidates target what} {
    set best ""
    set skipped {}
    foreach net [lsort -unique $candidates] {
        if {[top_metal $net] > 4} {
            lappend skipped [$net getName]
            continue
        }
        foreach iterm [$net getITerms] {
            set gap [distance [centre_of [$iterm getInst]] $target]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $net]
            }
        }
    }
    if {$best eq ""} {
        error "eco: no $what net with its wiring on M1 to M4"
    }
    lappend ::net_notes "$what: [[lindex $best 1] getName], nearest pin [microns [lindex $best 0]] um away;\
wired from V4 up, so passed over: [join $skipped {, }]"
    return [lindex $best 1]
}

set clock_nets {}
set reset_nets {}
set enable_nets {}
set enable_n_nets {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
        set clock [pin_net $inst CLK]
        if {[source_port $clock] eq "ring_clk"} {
            lappend clock_nets $clock
            set reset_pin [$inst findITerm RESETN]
            if {$reset_pin ne "NULL" && [$reset_pin getNet] ne "NULL"
                    && [string match u_ring_reset.* [source_port [$reset_pin getNet]]]} {
                lappend reset_nets [$reset_pin getNet]
            }
        }
    }
    if {[string match *_scan_mux [$inst getName]]} {
        lassign [source_of [pin_net $inst A1]] port inversions
        if {$port eq "scan_en" && $inversions % 2 == 0} {
            lappend enable_nets [pin_net $inst A1]
        }
        lassign [source_of [pin_net $inst B1]] port inversions
        if {$port eq "scan_en" && $inversions % 2 == 1} {
            lappend enable_n_nets [pin_net $inst B1]
        }
    }
}
set net_notes {}
set mux_centre [centre_of $mux]
set leaf [nearest_net $clock_nets $flop_centre "ring_clk leaf"]
set reset [nearest_net $reset_nets $flop_centre "ring reset"]
set scan_enable [nearest_net $enable_nets $mux_centre "scan_en"]
set scan_enable_n [nearest_net $enable_n_nets $mux_centre "inverted scan_en"]
foreach note $net_notes {
    puts "eco: $note"
}

# chain 17
# The new flop goes between the two ring stages whose hop it lengthens least. Each stage takes
# the previous stage's QN on its scan input: SI of a scan flop, or A2 of a reset flop's
# multiplexer.
proc scan_input {inst} {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        return [$inst findITerm SI]
    }
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
        return NULL
    }
    set driver [driver_of [$data getNet]]
    if {$driver ne "NULL" && [string match *_scan_mux [[$driver getInst] getName]]} {
        return [[$driver getInst] findITerm A2]
    }
    return NULL
}

# The next stage of a chain is the flop whose scan input the QN net reaches, through repeaters,
# or a scan_out port.
proc next_stage {net} {
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[string match *_scan_mux [$load getName]] && [[$iterm getMTerm] getName] eq "A2"} {
            foreach flop_pin [[pin_net $load Y] getITerms] {
                if {[[$flop_pin getMTerm] getName] eq "D"} {
                    return [list flop [$flop_pin getInst]]
                }
            }
        } elseif {[string match SDF* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
            return [list flop $load]
        }
    }
    foreach term [$net getBTerms] {
        if {[string match scan_out* [$term getName]]} {
            return [list port [$term getName]]
        }
    }
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
            set found [next_stage [pin_net $load Y]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

proc scan_output_port {inst} {
    for {set hops 1} {$hops < 2000} {incr hops} {
        lassign [next_stage [pin_net $inst QN]] kind next
        if {$kind eq "port"} {
            return [list $next $hops]
        }
        if {$kind eq ""} {
            return [list "" $hops]
        }
        set inst $next
    }
    return [list "" $hops]
}

set best_hop ""
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![string match {*DFF*} [[$inst getMaster] getName]] && ![string match {SDF*} [[$inst getMaster] getName]]} {
        continue
    }
    if {[[$inst findITerm CLK] getNet] eq "NULL" || [source_port [pin_net $inst CLK]] ne "ring_clk"} {
        continue
    }
    set input [scan_input $inst]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        continue
    }
    set previous [lindex [split [source_port [$input getNet]] /] 0]
    set previous [$block findInst $previous]
    if {$previous eq "NULL" || [$previous findITerm CLK] eq "NULL" || [source_port [pin_net $previous CLK]] ne "ring_clk"} {
        continue
    }
    set from [centre_of $previous]
    set to [centre_of $inst]
    set added [expr {[distance $from $flop_centre] + [distance $flop_centre $to] - [distance $from $to]}]
    if {$best_hop eq "" || $added < [lindex $best_hop 0]} {
        set best_hop [list $added $previous $inst $input]
    }
}
lassign $best_hop added chain_previous chain_next chain_input
lassign [scan_output_port $chain_previous] chain_port stages_after
if {$chain_port ne "scan_out\[17\]"} {
    error "eco: the nearest ring hop, [$chain_previous getName] to [$chain_next getName], ends at '$chain_port', not scan_out\[17\]"
}
set chain_in_net [$chain_input getNet]

set flop_data [new_net hold_copies_scan_d]
connect_pin $mux A1 $scan_enable
connect_pin $mux A2 $chain_in_net
connect_pin $mux B1 $scan_enable_n
connect_pin $mux B2 $next
connect_pin $mux Y $flop_data
connect_pin $flop CLK $leaf
connect_pin $flop D $flop_data
connect_pin $flop RESETN $reset
connect_pin $flop QN $hold_n
connect_pin [$chain_input getInst] [[$chain_input getMTerm] getName] $hold_n
puts "eco: hold_copies is [$flop getName], clock [$leaf getName], reset [$reset getName], on chain 17 between\
[$chain_previous getName] and [$chain_next getName] (hop [microns $added] um longer)"

# copy enable
# The spare AND takes the copy enable's root net and its old driver takes a net of its own, so
# that the copies load only while hold_copies is 0.
set enable_driver [driver_of $copy_enable]
set enable_source [new_net hold_copies_copy_enable_in]
connect_pin [$enable_driver getInst] [[$enable_driver getMTerm] getName] $enable_source
gate and "copy enable gate" $copy_enable [list A $enable_source B $hold_n]

# read multiplexer bit 1 for CONTROL: OR in read select & address 0x01 & hold_copies.
# The AO22's B2 stays on its tie high.
set read_hold [new_net hold_copies_read]
set read_address [new_net hold_copies_read_address]
set read_bit [new_net hold_copies_read_data_1]
gate nor "read select and hold_copies" $read_hold [list A $read_select_n B $hold_n]
gate and "address 0x01" $read_address [list A $writable_address B $address_1_n]
gate ao22 "read data bit 1" $read_bit [list A1 $read_hold A2 $read_address B1 $read_data_1]
connect_pin $read_mux B2 $read_bit

# ID
# A bit whose value changes moves its net to the other cell of its pair, and the cell that drove
# it takes the partner's unloaded net. The net keeps its wiring, and its M1 to M2 via moves from
# the old pin to the new one beside it (move_id_vias.py), so the change stays on M1 and M2.
set id_value [expr {$::env(ECO_ID_VALUE)}]
set id_nets {}
set id_moves [open $reports/eco_id_moves.txt w]
for {set bit 0} {$bit < 8} {incr bit} {
    set high [inst_named "u_ring_node.gen_id\[$bit\].u_id_bit.u_high"]
    set low [inst_named "u_ring_node.gen_id\[$bit\].u_id_bit.u_low"]
    set high_net [pin_net $high H]
    set low_net [pin_net $low L]
    set high_loads [expr {[llength [$high_net getITerms]] - 1}]
    set low_loads [expr {[llength [$low_net getITerms]] - 1}]
    if {($high_loads > 0) == ($low_loads > 0)} {
        error "eco: ID bit $bit has loads on both or neither tie"
    }
    set wanted [expr {($id_value >> $bit) & 1}]
    if {($high_loads > 0) == $wanted} {
        continue
    }
    connect_pin $high H $low_net
    connect_pin $low L $high_net
    if {$wanted} {
        lappend id_nets $low_net
        puts $id_moves "[$low_net getName] [$low getName] L [$high getName] H"
    } else {
        lappend id_nets $high_net
        puts $id_moves "[$high_net getName] [$high getName] H [$low getName] L"
    }
    puts "eco: ID bit $bit now from [[expr {$wanted ? $high : $low}] getName]"
}
close $id_moves
puts [format "eco: ID 0x%02X" $id_value]

# changed nets
# A net is rerouted when its pins changed. Nets left with one pin or none (the partner tie's
# net, say) keep no wire.
set changed {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set name [$net getName]
    if {![dict exists $start_pins $name] || [lsort $pins] ne [dict get $start_pins $name]} {
        lappend changed $net
    }
}
# eco_nets.txt lists the nets for the router, eco_wired.txt every net whose wiring may change
# with its layers, and eco_unrouted.txt the nets left with one pin.
set routed {}
set out [open $reports/eco_nets.txt w]
set wired [open $reports/eco_wired.txt w]
set unrouted [open $reports/eco_unrouted.txt w]
foreach net $changed {
    if {$net in $id_nets} {
        puts $wired "[$net getName] M1 M2"
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        puts $unrouted [$net getName]
        continue
    }
    puts $out "[$net getName] M2 M4"
    puts $wired "[$net getName] M1 M4"
    lappend routed $net
}
close $out
close $wired
close $unrouted
puts "eco: [llength $changed] nets changed, [llength $routed] to route, [llength $id_nets] ID nets kept with their wiring"

# record of spares
# The 1.4 record is copied with a state column, each cell that the change takes marked used.
set record_in [open $::env(ECO_START_SPARES)]
set record_out [open $reports/eco_spares.tsv w]
set header 1
while {[gets $record_in line] >= 0} {
    if {$header} {
        puts $record_out "$line\tstate"
        set header 0
        continue
    }
    set name [string map {\\ {}} [lindex [split $line \t] 1]]
    set state spare
    foreach inst $used {
        if {[$inst getName] eq $name} {
            set state used
        }
    }
    puts $record_out "$line\t$state"
}
close $record_in
close $record_out
set out [open $reports/eco_id.txt w]
puts $out [format "id 0x%02X" $id_value]
close $out

# cells of the change, whose paths flat timing lists
set out [open $reports/eco_used_cells.txt w]
foreach inst $used {
    puts $out [$inst getName]
}
close $out

# change list
set out [open $reports/eco_changes.txt w]
puts $out "spares used: [llength $used]"
foreach entry $used_notes {
    lassign $entry inst purpose
    lassign [$inst getLocation] x y
    puts $out "  [$inst getName] [[$inst getMaster] getName] at [microns $x] [microns $y]: $purpose"
}
puts $out "hold_copies: [$flop getName], clock [$leaf getName], reset [$reset getName]"
foreach note $net_notes {
    puts $out "  $note"
}
puts $out "chain 17: [$chain_previous getName] -> [$flop getName] -> [$chain_next getName], hop [microns $added] um longer"
puts $out [format "ID: 0x%02X, nets moved: %s" $id_value [lmap net $id_nets { $net getName }]]
puts $out "nets changed: [llength $changed], routed: [llength $routed]"
foreach net $changed {
    puts $out "  [$net getName]"
}
close $out

# Every cell keeps its place: the check reads it before the layout is written.
foreach inst $used {
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "FIXED"} {
        error "eco: [$inst getName] is not fixed"
    }
}
write_db $results/eco_1_logic.odb
write_def $results/eco_1_logic.def
puts "eco: logic done"
