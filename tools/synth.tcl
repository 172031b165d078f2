lassign $argv top out sdc threads
set sources [lrange $argv 4 end]
file mkdir $out
set_thread_count $threads

# libraries
# Slow corner only, in three thresholds. The SRAM views come last, because the first library
# read sets the units.
set libraries $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [glob $libraries/asap7sc7p5t_${group}_${vt}_SS_nldm_*] 0]
    }
}
foreach macro {fakeram_256x64 fakeram7_64x256} {
    read_liberty $libraries/$macro.lib
}
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# cells left out
# DFFHQx4 has no scan twin, and scan flops and clock gates are placed by hand. No register is
# SLVT, which keeps the registers that drive SRAM pins off it.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_dont_use {DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL}

# registers
# Every register of the text keeps its name and its cell, so that the sign-off check of the
# netlist against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
if {[info exists ::env(SYNTH_BLACKBOX)]} {
    foreach box $::env(SYNTH_BLACKBOX) {
        read_rtl -blackbox $box
    }
}
read_rtl -top $top {*}$sources
link_design $top
set_dont_touch [get_cells -hierarchical *.u_cell]
# The reset bypass keeps its three kit cells, so that scan_mode blocks the raw reset at one pin.
set bypass [get_cells -quiet -hierarchical {*.u_functional *.u_test_reset *.u_select}]
if {[llength $bypass]} {
    set_dont_touch $bypass
}
# Both tie cells of each ID bit stay, the unused one too, for a metal-only change of the ID.
set id_cells [get_cells -quiet -hierarchical {*.u_id_bit.u_high *.u_id_bit.u_low}]
if {[llength $id_cells]} {
    set_dont_touch $id_cells
}
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

# results
write_netlist $out/synth.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt

# cell counts
# Standard cells only. Flops are all register cells and buffers all BUF cells.
set counts [dict create cells 0 flops 0 buffers 0 slvt 0 area 0.0]
set usage [open $out/cells.txt]
foreach line [split [read $usage] \n] {
    if {![regexp {^\s*(\d+)\s+([\d.]+)\s+(\S+_ASAP7_75t_(\w+))$} $line -> count area cell vt]} continue
    dict incr counts cells $count
    dict set counts area [expr {[dict get $counts area] + $area}]
    if {[regexp {^(DFF|SDF|ASYNC)} $cell]} { dict incr counts flops $count }
    if {[regexp {^BUF} $cell]} { dict incr counts buffers $count }
    if {$vt eq "SL"} { dict incr counts slvt $count }
}
close $usage
set summary [open $out/counts.txt w]
dict for {name value} $counts {
    puts $summary "$name $value"
}
close $summary
