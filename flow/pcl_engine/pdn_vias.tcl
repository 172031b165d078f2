# SRAM supply vias
# The SRAMs' M4 supply stripes are 96 nm tall, and pdngen fills that height with two cuts and
# their enclosure. An M4 shape of an even multiple of the minimum width breaks rule M4.W.3 at the
# top, where the SRAMs have no layout. One cut with no enclosure leaves a 24 nm landing, raised by
# 12 nm so that its edges stay on the 24 nm grid.
foreach via [[ord::get_db_block] getVias] {
    if {![$via hasParams]} continue
    set params [$via getViaParams]
    if {[[$params getBottomLayer] getName] ne "M4"} continue
    $params setNumCutRows 1
    $params setNumCutCols 1
    $params setXBottomEnclosure 0
    $params setYBottomEnclosure 0
    $params setYOrigin 12
    $via setViaParams $params
    puts "pdn_vias: [$via getName] now one cut with a 24 nm landing on M4"
}
