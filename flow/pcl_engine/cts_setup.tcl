# clock wires
# The platform estimates clock wires at 51 ohm/um, where M5 has 19.
set_wire_rc -clock -layer M5

# bank clock lead
# The bank clock pins are built 30 ps ahead of the registers. The lead gives the 218 ps read
# more time and helps the banks' 50 ps hold at their inputs.
set bank_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"]
if {[llength $bank_clocks] != 7} {
    error "cts_setup: [llength $bank_clocks] bank clock pins, not 7"
}
set_clock_latency -30 $bank_clocks
