# The routed layout comes back from the spliced DEF into a database of its own, with the
# libraries and constraints of the start.
source $::env(SCRIPTS_DIR)/util.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_def $::env(ECO_ROUTED_DEF)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# The fill, the spares and the rest keep the places of the start.
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/eco_3_place_check.rpt
if {[file exists $::env(REPORTS_DIR)/eco_3_place_check.rpt] && [file size $::env(REPORTS_DIR)/eco_3_place_check.rpt] > 0} {
    error "eco: placement faults in $::env(REPORTS_DIR)/eco_3_place_check.rpt"
}
drt::check_drc -output_file $::env(REPORTS_DIR)/eco_drc.rpt
set violations 0
if {[file exists $::env(REPORTS_DIR)/eco_drc.rpt]} {
    set report [open $::env(REPORTS_DIR)/eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
if {$violations} {
    error "eco: $violations routing violations in $::env(REPORTS_DIR)/eco_drc.rpt"
}
puts "eco: routing check, $violations violations"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: database written"
