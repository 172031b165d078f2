# scan flops
# Each plain flip-flop becomes the scan flip-flop of the same drive and threshold, with its shift
# enable on scan_en. The twin has two pins more than the flop, so the flop is made anew under its
# own name. The kit's scan flops have no asynchronous reset, so flops with a reset keep their
# cell and stay off the chains. SDFH has only QN, like DFFHQN, so the data sense is kept.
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
