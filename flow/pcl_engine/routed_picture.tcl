# picture of the routed engine, from its DEF
# save_image draws only once the window is up, so the picture is taken in the script that gui::show
# runs.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(PICTURE_DEF)

proc save_picture {} {
    set block [ord::get_db_block]

    # routing in grey
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Misc/Instances/names" visible true
    gui::set_display_controls "Layers/M1" visible false
    foreach layer {M2 M3 M5 M6} {
        gui::set_display_controls "Layers/$layer" color "#505050"
    }
    # M4 gets a colour of its own, since the SRAMs are filled by their M4 obstructions.
    gui::set_display_controls "Layers/M4" color "#2a6f8f"

    # pins
    select -type BTerm -name * -filter "Signal type=SIGNAL" -highlight 2

    # port band
    set low 1e9
    set high -1e9
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set box [$term getBBox]
        set low [expr {min($low, [ord::dbu_to_microns [$box yMin]])}]
        set high [expr {max($high, [ord::dbu_to_microns [$box yMax]])}]
    }
    set east [ord::dbu_to_microns [[$block getDieArea] xMax]]
    set north [ord::dbu_to_microns [[$block getDieArea] yMax]]
    gui::add_ruler [expr {$east + 3}] $low [expr {$east + 3}] $high "port band"

    save_image -width 900 -area [list -2 -2 [expr {$east + 14}] [expr {$north + 2}]] $::env(PICTURE)
}
gui::show "save_picture; exit" false
