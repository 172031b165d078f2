# port pins
# Every pin is on the east edge, which faces the spine when the engine is placed R0, grouped
# about the middle of the edge so that the north and south engines lie at one distance from the
# spine centre. The clock pin takes the track nearest the exact middle.
set layer M4
set track_offset 0.012
set track_pitch 0.048
set tracks_apart 4
set pin_size {0.240 0.024}

set block [ord::get_db_block]
set die [$block getDieArea]
set east [ord::dbu_to_microns [$die xMax]]
set middle [expr {([ord::dbu_to_microns [$die yMin]] + [ord::dbu_to_microns [$die yMax]]) / 2}]
set middle_track [expr {round(($middle - $track_offset) / $track_pitch)}]

set ports {}
foreach pattern {key_tuple* key_valid key_epoch rst_n scan_en scan_in* upd_* res_* scan_out*} {
    foreach term [lsort -dictionary [lmap term [$block getBTerms] {
        if {[string match $pattern [$term getName]]} { $term getName } else { continue }
    }]] {
        if {$term ni $ports} { lappend ports $term }
    }
}
set unplaced [lmap term [$block getBTerms] {
    set name [$term getName]
    if {$name eq "clk" || $name in $ports || [$term getSigType] in {POWER GROUND}} continue
    set name
}]
if {[llength $unplaced]} {
    error "pins: no place for [join $unplaced {, }]"
}

set below [expr {[llength $ports] / 2}]
set order [concat [lrange $ports 0 $below-1] clk [lrange $ports $below end]]
set index 0
foreach name $order {
    set track [expr {$middle_track + $tracks_apart * ($index - $below)}]
    place_pin -pin_name $name -layer $layer -location [list $east [expr {$track_offset + $track * $track_pitch}]] \
        -pin_size $pin_size -force_to_die_boundary
    incr index
}
