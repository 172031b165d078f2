foreach library $::env(MODE_LIBS) {
    read_liberty $library
}
read_db $::env(MODE_DB)
read_spef $::env(MODE_SPEF)

# Each mode is read in a session of its own, because OpenSTA can't replace an input delay that has
# a reference pin. The clock arrivals that the budgets count from come from the slow corner.
set ::env(SIGNOFF_MODE) $::env(MODE_NAME)
set ::clock_tree_built 1
foreach sdc $::env(MODE_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(MODE_OUT)
