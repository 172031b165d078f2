source $::env(DESIGN_DIR)/place_check.tcl

# spare clusters
# Clusters may stand anywhere in the core outside the macros' keep-out, the channel between the
# banks included, since the L2 and L3 address registers lie there. The cover radius leaves 5 um of
# the 40 um rule for the registers' moves in legalization.
source $::env(DESIGN_DIR)/../common/spares.tcl
set core [ord::get_db_core]
set region [list [spare_um [$core xMin]] [spare_um [$core yMin]] [spare_um [$core xMax]] [spare_um [$core yMax]]]
set record [open $::env(REPORTS_DIR)/3_spares.tsv w]
puts $record "cluster\tcell\tmaster\tx_um\ty_um\torient"
close $record
file delete $::env(REPORTS_DIR)/3_spares.txt
place_spares $region [lindex $::env(MACRO_PLACE_HALO) 0] 35.0 0.02 {} \
    $::env(REPORTS_DIR)/3_spares.tsv $::env(REPORTS_DIR)/3_spares.txt
