read_db $::env(NETLIST_DB)

# physical cells
# Fill, taps and decap have no signal pin.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals && ![$master isBlock]} {
            lappend physical [$master getName]
        }
    }
}
set used 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $physical} {
        incr used
    }
}
puts "physical cells: $used of [llength [[ord::get_db_block] getInsts]] instances"
if {!$used} {
    error "no fill, tap or decap cells found in $::env(NETLIST_DB)"
}

write_verilog -include_pwr_gnd $::env(NETLIST_DIR)/pcl_top.pg.v
write_verilog -remove_cells $physical $::env(NETLIST_DIR)/pcl_top.v
write_abstract_lef -bloat_occupied_layers $::env(NETLIST_DIR)/pcl_top.lef
