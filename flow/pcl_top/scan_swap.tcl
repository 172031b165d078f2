# scan flops of the spine
# Each plain flip-flop is made anew as the scan flip-flop of the same drive and threshold, with its
# shift enable on scan_en. Flops with an asynchronous reset have no scan twin in the kit, so they
# keep their cell and stay off the chains, the synchronisers among them.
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
