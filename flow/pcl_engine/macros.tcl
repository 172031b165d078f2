# macro placement
# Seen from the spine (east), the node banks come first in chain order and the rule banks last,
# as two facing pairs on the north and south edges around the rule column. The fakeram pins
# are all on the left edge of the macro, so MY turns them east. Every macro is flush with the
# core edges it touches, and none is flipped vertically, which keeps its pins on the M4 tracks.
set column 20.304
set channel 18.144

set block [ord::get_db_block]
set core [$block getCoreArea]
set west [ord::dbu_to_microns [$core xMin]]
set south [ord::dbu_to_microns [$core yMin]]
set north [ord::dbu_to_microns [$core yMax]]

proc find_bank {pattern} {
    set found [lmap inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] isBlock] && [string match $pattern $name]} { set inst } else { continue }
    }]
    if {[llength $found] != 1} {
        error "macros: [llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

proc put {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# rule banks
set rule_bank [find_bank {g_rule\[0\]*}]
set rule_width [ord::dbu_to_microns [[$rule_bank getMaster] getWidth]]
set rule_height [ord::dbu_to_microns [[$rule_bank getMaster] getHeight]]
set inner [expr {$west + $rule_width + $column}]
put [find_bank {g_rule\[0\]*}] $west [expr {$north - $rule_height}] MY
put [find_bank {g_rule\[1\]*}] $inner [expr {$north - $rule_height}] R0
put [find_bank {g_rule\[2\]*}] $west $south MY
put [find_bank {g_rule\[3\]*}] $inner $south R0

# node banks
# Levels 3 and 2 face the channel behind the rule banks, level 1 faces the port band.
set level1 [find_bank u_level1_bank*]
set node_width [ord::dbu_to_microns [[$level1 getMaster] getWidth]]
set node_height [ord::dbu_to_microns [[$level1 getMaster] getHeight]]
set near [expr {$inner + $rule_width + $channel}]
put [find_bank u_level3_bank*] $near [expr {$north - $node_height}] R0
put [find_bank u_level2_bank*] $near $south R0
put $level1 [expr {$near + $node_width}] [expr {$north - $node_height}] MY
