# picture of the clk trunk, tap and engine branches over the top floorplan, from its DEF
# save_image draws only once the window is up, so the picture is taken in the script that gui::show
# runs.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(ENGINE_LEF)
read_def $::env(PICTURE_DEF)

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# highlight an instance and the net it drives
proc highlight_stage {inst group} {
    gui::highlight_inst [$inst getName] $group
    set net [output_net $inst]
    if {$net ne "NULL"} {
        gui::highlight_net [$net getName] $group
    }
}

proc save_picture {} {
    set block [ord::get_db_block]

    # dim floorplan
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/names" visible true
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    gui::set_display_controls "Blockages/*" visible false

    # trunk and branches
    gui::highlight_net clk 4
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match clk_trunk_* $name]} {
            highlight_stage $inst 4
        } elseif {[regexp {^clk_u_engine\d_\d+$} $name]} {
            highlight_stage $inst 1
        }
    }

    # spine tree below the head buffer
    set nets [list [output_net [$block findInst clk_spine_head]]]
    gui::highlight_inst clk_spine_head 5
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        gui::highlight_net [$net getName] 5
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} continue
            gui::highlight_inst [$inst getName] 5
            set next [output_net $inst]
            if {$next ne "NULL"} {
                lappend nets $next
            }
        }
    }

    # The trunk and branches are also selected, because selected wires are drawn twice as wide.
    select -type Net -name clk_trunk_*
    select -type Net -name clk_u_engine*

    set root [[$block findBTerm clk] getBBox]
    gui::add_label [expr {[ord::dbu_to_microns [$root xMax]] + 3}] [expr {[ord::dbu_to_microns [$root yMax]] + 8}] \
        "clk" "left center" white 14
    set tap [[$block findInst clk_spine_head] getBBox]
    gui::add_label [expr {[ord::dbu_to_microns [$tap xMax]] + 3}] [ord::dbu_to_microns [$tap yMin]] \
        "tap" "left center" white 14
    save_image -width 900 $::env(PICTURE)
}
gui::show "save_picture; exit" false
