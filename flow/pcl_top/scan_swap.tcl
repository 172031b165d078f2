# scan flops of the spine
# Each plain flip-flop is made anew as the scan flip-flop of the same drive and threshold, with its
# shift enable on scan_en.
set db [ord::get_db]
set block [ord::get_db_block]
set enable [$block findNet scan_en]
if {$enable eq "NULL"} {
    error "scan_swap: no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "scan_swap: no scan twin for [[$inst getMaster] getName]"
    }
    set name [$inst getName]
    set nets [lmap pin {D CLK QN} { [$inst findITerm $pin] getNet }]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach pin {D CLK QN} net $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    incr swapped
}
puts "scan_swap: $swapped flip-flops now scan flip-flops"

# scan multiplexers
# The kit has no scan flop with an asynchronous reset, so each such flop keeps its cell and gets
# an AO22 ahead of D that takes the scan input (A2) while scan_en is high. In shift, scan_mode
# holds the reset pins at the reset port, which the tester keeps high. The stages of the two reset
# synchronisers stay off the chains, as scan_mode bypasses their output in test mode.
set mux_master [$db findMaster AO22x1_ASAP7_75t_R]
set inverter_master [$db findMaster INVx2_ASAP7_75t_R]
set enable_low [odb::dbNet_create $block scan_en_n]
set inverter [odb::dbInst_create $block $inverter_master scan_en_inverter]
[$inverter findITerm A] connect $enable
[$inverter findITerm Y] connect $enable_low

set muxed 0
set kept {}
foreach inst [$block getInsts] {
    if {![string match DFFASRHQNx1_ASAP7_75t_* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[regexp {^u_(core|ring)_reset\.} $name]} {
        lappend kept $name
        continue
    }
    set data [$inst findITerm D]
    set functional [$data getNet]
    set mux [odb::dbInst_create $block $mux_master ${name}_scan_mux]
    set muxed_net [odb::dbNet_create $block ${name}_scan_d]
    $data disconnect
    [$mux findITerm A1] connect $enable
    [$mux findITerm B1] connect $enable_low
    [$mux findITerm B2] connect $functional
    [$mux findITerm Y] connect $muxed_net
    $data connect $muxed_net
    incr muxed
}
if {[llength $kept] != 4} {
    error "scan_swap: [llength $kept] reset synchroniser stages, not 4: $kept"
}
puts "scan_swap: $muxed flip-flops with an asynchronous reset behind a scan multiplexer"
puts "scan_swap: off the chains: [lsort $kept]"

# engine chains
# Engine k shifts out on scan_out[4k+i]. Synthesis tied every scan_out port low through a buffer
# of its own, so the buffer now repeats the engine's output.
proc port_buffer {block port} {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
            return [$iterm getInst]
        }
    }
    error "scan_swap: $port has no buffer to reuse"
}

for {set engine 0} {$engine < 4} {incr engine} {
    set inst [$block findInst u_engine$engine]
    for {set i 0} {$i < 4} {incr i} {
        set chain_out [[$inst findITerm scan_out\[$i\]] getNet]
        if {$chain_out eq "NULL"} {
            set chain_out [odb::dbNet_create $block u_engine${engine}_scan_out_$i]
            [$inst findITerm scan_out\[$i\]] connect $chain_out
        }
        set input [[port_buffer $block scan_out\[[expr {4 * $engine + $i}]\]] findITerm A]
        $input disconnect
        $input connect $chain_out
    }
}
puts "scan_swap: engine scan outputs joined to scan_out\[0\] to scan_out\[15\]"
