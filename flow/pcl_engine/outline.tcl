source [file join [file dirname [info script]] dont_use.tcl]

# engine outline
# The core holds the standard cells, with every plain flip-flop counted as its scan twin, and the
# seven SRAMs at 54% utilization. Its width is set by the row of macros along the north edge and
# the channels between them, and its height follows from the area.
set utilization 0.54
set column 20.304
set channel 18.144
set port_band 16.416
set margin 2.16
set row_grid 2.16
set column_grid 0.432

set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set rule_bank [$db findMaster fakeram7_64x256]
set node_bank [$db findMaster fakeram_256x64]
set rule_width [ord::dbu_to_microns [$rule_bank getWidth]]
set rule_height [ord::dbu_to_microns [$rule_bank getHeight]]
set node_width [ord::dbu_to_microns [$node_bank getWidth]]
set width [expr {2 * $rule_width + $column + $channel + 2 * $node_width + $port_band}]
set width [expr {ceil($width / $column_grid) * $column_grid}]
set height [expr {($cell_area + $macro_area) / $utilization / $width}]
set height [expr {ceil($height / $row_grid) * $row_grid}]

# The middle band between the north and south rule banks must still take rows with taps.
set least_height [expr {2 * $rule_height + 18.0}]
if {$height < $least_height} {
    error "outline: $height um leaves no room between the rule banks; the core needs $least_height um"
}

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $width $height [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
