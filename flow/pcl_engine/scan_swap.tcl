# scan flops
# Each plain flip-flop becomes the scan flip-flop of the same drive and threshold, with its shift
# enable on scan_en. The twin has two pins more than the flop, so the flop is made anew under its
# own name. SDFH has only QN, like DFFHQN, so the data sense is kept.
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
# holds the reset pins at the reset port, which the tester keeps high.
set mux_master [$db findMaster AO22x1_ASAP7_75t_R]
set inverter_master [$db findMaster INVx2_ASAP7_75t_R]
set enable_low [odb::dbNet_create $block scan_en_n]
set inverter [odb::dbInst_create $block $inverter_master scan_en_inverter]
[$inverter findITerm A] connect $enable
[$inverter findITerm Y] connect $enable_low

set muxed 0
foreach inst [$block getInsts] {
    if {![string match DFFASRHQNx1_ASAP7_75t_* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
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
puts "scan_swap: $muxed flip-flops with an asynchronous reset behind a scan multiplexer"
