proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc report_line {words} {
    puts $::summary [join $words "\t"]
}

proc cell_of {pin} {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
        return ""
    }
    return [get_full_name $cell]
}

proc inside {name instance} {
    string match "$instance/*" $name
}

proc group_of {cell} {
    foreach instance $::instances {
        if {[inside $cell $instance]} {
            return $instance
        }
    }
    return spine
}

proc arrivals {pin} {
    list [format %.2f [get_property $pin arrival_min_rise]] [format %.2f [get_property $pin arrival_max_rise]]
}

if {[catch {

# inputs
set libraries [setting FLAT_LIBS]
set top_netlist [setting FLAT_TOP_NETLIST]
set engine_netlist [setting FLAT_ENGINE_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set engine_spef [setting FLAT_ENGINE_SPEF]
set instances [setting FLAT_INSTANCES]
set sdc [setting FLAT_SDC]
set root [setting FLAT_ROOT]
set out [setting FLAT_OUT]
set corner [setting FLAT_CORNER]
set mode [setting SIGNOFF_MODE]
set clock_name [setting FLAT_CLOCK]
foreach path [concat $libraries [list $top_netlist $engine_netlist $top_spef $engine_spef] $sdc] {
    if {![file readable $path]} {
        error "missing input $path"
    }
}
file mkdir $out
set summary [open $out/timing.txt w]
set paths [open $out/paths.txt w]
report_line [list mode $mode]
report_line [list corner $corner]

# design
foreach library $libraries {
    read_liberty $library
}
read_verilog $engine_netlist
read_verilog $top_netlist
if {![link_design -hier -no_black_boxes pcl_top]} {
    error "pcl_top does not link from the netlists and libraries"
}
foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {$cell eq "" || [get_property $cell ref_name] ne "pcl_engine"} {
        error "no pcl_engine instance $instance in $top_netlist"
    }
}

# parasitics
proc read_parasitics {} {
    read_spef $::top_spef
    foreach instance $::instances {
        read_spef -path $instance $::engine_spef
    }
}
read_parasitics

# constraints
# The sign-off procedures that the SDC sources propagate the clocks and set reference pins only
# once they see a built tree.
set ::clock_tree_built 1
set here [pwd]
cd $root
foreach file $sdc {
    read_sdc $file
}
cd $here
set_propagated_clock [all_clocks]

# The top's constraints never see the engine's banks, so the engine's 10% derate for their
# single typical view is repeated here.
set banks [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $banks
set_timing_derate -late 1.10 -cell_delay $banks

# The SDC's set_load comes after the parasitics, and a load set after the SPEF is timed wrongly
# until the SPEF is read again.
read_parasitics

# annotation
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set list none
set unannotated 0
set partial 0
foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        set list whole
        continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set list partial
        continue
    }
    if {$line eq ""} {
        continue
    }
    set driver [get_pins -quiet $line]
    if {$driver eq ""} {
        set driver [get_ports -quiet $line]
    }
    if {$driver eq ""} {
        error "unannotated driver $line not found in the design"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        continue
    }
    if {$list eq "partial"} {
        incr partial
    } else {
        incr unannotated
    }
    puts $paths "unannotated ($list): $line"
}
report_line [list unannotated $unannotated]
report_line [list partially_unannotated $partial]

# constraint gaps
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $text -> unconstrained
report_line [list unconstrained $unconstrained]
puts $paths $text

# A clock gate whose enable is held can stop the clock in the timer, which leaves its registers
# unclocked and out of every figure below.
# The spare flops have their clock pins tied low, so they are counted apart.
with_output_to_variable text { check_setup -verbose -no_clock }
set unclocked 0
set spare_clocks 0
if {[regexp {There (?:are|is) (\d+) unclocked register} $text -> listed]} {
    foreach line [lrange [split $text \n] 1 end] {
        set pin [string trim $line]
        if {$pin eq ""} continue
        if {[regexp {(^|/)spare_\d+_[a-z_]+/CLK$} $pin]} {
            incr spare_clocks
        } else {
            incr unclocked
        }
    }
    if {$unclocked + $spare_clocks != $listed} {
        error "flat_timing: $listed unclocked register pins announced, [expr {$unclocked + $spare_clocks}] listed"
    }
}
report_line [list unclocked $unclocked]
report_line [list spare_clocks $spare_clocks]
puts $paths $text

# slack
foreach {check side} {setup max hold min} {
    report_line [list $check [format %.1f [worst_slack -$side]] [format %.1f [total_negative_slack -$side]]]
}

# worst endpoints and paths of the whole design
foreach delay {max min} {
    with_output_to_variable text {
        report_checks -path_delay $delay -group_path_count 20 -format end -digits 1
        report_checks -path_delay $delay -group_path_count 2 -format full_clock_expanded -digits 1
    }
    puts $paths "\nworst $delay\n$text"
}

# boundary paths
foreach instance $instances {
    set cell [get_cells $instance]
    set engine_inputs [get_pins -of_objects $cell -filter "direction == input"]
    set engine_inputs [lsearch -all -inline -not -exact $engine_inputs [get_pins $instance/$clock_name]]
    set engine_outputs [get_pins -of_objects $cell -filter "direction == output"]
    foreach {side pins} [list in $engine_inputs out $engine_outputs] {
        foreach {check delay} {setup max hold min} {
            set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
            if {![llength $ends]} {
                report_line [list crossing $instance $side $check none]
                continue
            }
            set worst [lindex $ends 0]
            report_line [list crossing $instance $side $check [format %.1f [get_property $worst slack]] \
                [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
            puts $paths "\n$instance $side $check"
            with_output_to_variable text {
                report_checks -through $pins -path_delay $delay -format full_clock_expanded -digits 1
            }
            puts $paths $text
        }
    }
}

# paths through named cells
# A metal-only change names the cells that it wired, and the worst path through each is listed.
# A register is timed from its clock pin and into its data pin.
if {[info exists ::env(FLAT_THROUGH_CELLS)] && [string trim $::env(FLAT_THROUGH_CELLS)] ne ""} {
    report_line [list through_cells [llength $::env(FLAT_THROUGH_CELLS)]]
    foreach name $::env(FLAT_THROUGH_CELLS) {
        set cell [get_cells $name]
        if {![llength $cell]} {
            error "flat_timing: no cell $name"
        }
        if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} {
            set ways [list from [list -from [get_pins $name/CLK]] to [list -to [get_pins $name/D]]]
        } else {
            set ways [list through [list -through [get_pins -of_objects $cell -filter "direction == output"]]]
        }
        foreach {way selection} $ways {
            foreach {check delay} {setup max hold min} {
                set ends [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1 -sort_by_slack]
                if {![llength $ends]} {
                    report_line [list through $name $way $check none]
                    continue
                }
                set worst [lindex $ends 0]
                report_line [list through $name $way $check [format %.1f [get_property $worst slack]] \
                    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
                with_output_to_variable text {
                    report_checks {*}$selection -path_delay $delay -format full_clock_expanded -digits 1
                }
                puts $paths "\n$name $way $check\n$text"
            }
        }
    }
}

# spine scan flops
# A spine flop with an asynchronous reset keeps its cell and takes its scan input through an AO22
# named after it, so it is found by that name.
set scan_flop_cells [setting FLAT_SCAN_FLOP_CELLS]
set muxed {}
foreach mux [get_cells -quiet *_scan_mux] {
    dict set muxed [string range [get_full_name $mux] 0 end-9] 1
}
set spine_registers {}
foreach cell [all_registers -cells] {
    if {[group_of [get_full_name $cell]] eq "spine"} {
        lappend spine_registers $cell
    }
}

# clock arrival of the spine's scan flops and of each engine's registers
set arrivals {}
foreach pin [all_registers -rise_clock $clock_name -clock_pins] {
    set cell [cell_of $pin]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set group [group_of $cell]
    if {$group eq "spine"} {
        if {![string match $scan_flop_cells $master] && ![dict exists $muxed $cell]} {
            continue
        }
        set group spine_scan
    } elseif {[string match fakeram* $master]} {
        continue
    }
    lassign [arrivals $pin] early late
    dict lappend arrivals $group [expr {($early + $late) / 2.0}]
}
foreach group [concat spine_scan $instances] {
    if {![dict exists $arrivals $group]} {
        report_line [list clock_group $group 0]
        continue
    }
    set values [dict get $arrivals $group]
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    set values [lsort -real $values]
    report_line [list clock_group $group [llength $values] [format %.2f [expr {$total / [llength $values]}]] \
        [format %.2f [lindex $values 0]] [format %.2f [lindex $values end]]]
}

# scan boundary hops and scan inputs
if {[info exists ::env(FLAT_SCAN_PATHS)] && $::env(FLAT_SCAN_PATHS)} {
    foreach instance $instances {
        foreach {side pattern} {in scan_in out scan_out} {
            set hops {}
            set objects {}
            foreach pin [get_pins -quiet $instance/$pattern*] {
                foreach {check delay} {setup max hold min} {
                    if {$side eq "in"} {
                        set ends [find_timing_paths -from $spine_registers -through $pin -path_delay $delay \
                            -group_path_count 1000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
                    } else {
                        set ends [find_timing_paths -through $pin -to $spine_registers -path_delay $delay \
                            -group_path_count 1000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
                    }
                    set point [expr {$side eq "in" ? "startpoint" : "endpoint"}]
                    foreach end $ends {
                        set register [get_cells -of_objects [get_property $end $point]]
                        set key [list [get_full_name $pin] [get_full_name $register]]
                        dict set objects $key [list $pin $register]
                        set slack [get_property $end slack]
                        if {![dict exists $hops $key $check] || $slack < [dict get $hops $key $check]} {
                            dict set hops $key $check $slack
                        }
                    }
                }
            }
            report_line [list hops $instance $side [dict size $hops]]
            dict for {key slacks} $hops {
                set row [list hop $instance $side {*}$key]
                foreach check {setup hold} {
                    if {[dict exists $slacks $check]} {
                        lappend row [format %.1f [dict get $slacks $check]]
                    } else {
                        lappend row none
                    }
                }
                report_line $row
                puts $paths "\nhop $instance $side $key"
                lassign [dict get $objects $key] pin register
                with_output_to_variable text {
                    if {$side eq "in"} {
                        report_checks -from $register -through $pin -path_delay min_max \
                            -format full_clock_expanded -digits 1
                    } else {
                        report_checks -through $pin -to $register -path_delay min_max \
                            -format full_clock_expanded -digits 1
                    }
                }
                puts $paths $text
            }
        }
    }

    set scan_inputs {}
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        if {[string match {scan_in\[*} $name]} {
            dict set scan_inputs $name $port
        }
    }
    report_line [list scan_inputs [dict size $scan_inputs]]
    foreach name [lsort -dictionary [dict keys $scan_inputs]] {
        set port [dict get $scan_inputs $name]
        set row [list scan_input $name]
        foreach delay {max min} {
            set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
            if {![llength $ends]} {
                lappend row none - 0
                continue
            }
            set worst [lindex $ends 0]
            foreach end $ends {
                if {[get_property $end slack] < [get_property $worst slack]} {
                    set worst $end
                }
            }
            lappend row [format %.1f [get_property $worst slack]] [get_full_name [get_property $worst endpoint]] \
                [llength $ends]
        }
        report_line $row
        puts $paths "\nscan input $name"
        with_output_to_variable text {
            report_checks -from $port -path_delay min_max -format full_clock_expanded -digits 1
        }
        puts $paths $text
    }
}

# clock pins
# Each register and bank clock pin of the domain, with the port registers that face each engine
# across its boundary on the key, update and result ports.
if {[info exists ::env(FLAT_CLOCK_PINS)] && $::env(FLAT_CLOCK_PINS)} {
    set sinks {}
    foreach pin [all_registers -rise_clock $clock_name -clock_pins] {
        dict set sinks [cell_of $pin] $pin
    }
    set ports {}
    set boundary {}
    foreach instance $instances {
        set engine_inputs [get_pins "$instance/key_* $instance/upd_*"]
        set engine_outputs [get_pins $instance/res_*]
        foreach {pins engine_end side} [list $engine_inputs endpoint in $engine_outputs startpoint out] {
            set ends [find_timing_paths -through $pins -path_delay max -group_path_count 100000 \
                -endpoint_path_count 4 -unique_paths_to_endpoint]
            foreach end $ends {
                foreach point {startpoint endpoint} {
                    set cell [cell_of [get_property $end $point]]
                    if {![dict exists $sinks $cell]} {
                        continue
                    }
                    if {[inside $cell $instance] == ($point eq $engine_end)} {
                        dict set ports $cell $instance 1
                        dict set boundary [list $instance $side $cell] 1
                    }
                }
            }
        }
    }
    set dump [open $out/clock_pins.tsv w]
    puts $dump [join {pin group kind early late ports} "\t"]
    dict for {cell pin} $sinks {
        set group [group_of $cell]
        set kind register
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            set kind bank
        }
        set facing -
        if {[dict exists $ports $cell]} {
            set facing [join [dict keys [dict get $ports $cell]] ,]
        }
        puts $dump [join [concat [list [get_full_name $pin] $group $kind] [arrivals $pin] [list $facing]] "\t"]
    }
    puts $dump end
    close $dump

    # instance clock pins and port registers by side
    # The timer gives a hierarchical pin the arrival of its net's driver, so the top's wire to the
    # engine's clk port counts in the engine's own share.
    set dump [open $out/instance_clock.tsv w]
    puts $dump [join {instance side group pin early late} "\t"]
    foreach instance $instances {
        set pin [get_pins $instance/$clock_name]
        puts $dump [join [concat [list $instance clk $instance [get_full_name $pin]] [arrivals $pin]] "\t"]
    }
    foreach key [lsort [dict keys $boundary]] {
        lassign $key instance side cell
        set pin [dict get $sinks $cell]
        puts $dump [join [concat [list $instance $side [group_of $cell] [get_full_name $pin]] [arrivals $pin]] "\t"]
    }
    puts $dump end
    close $dump

    # top port registers
    # The spine registers that launch into or capture from each of the top's own ports through
    # logic alone, in every clock domain, grouped by the port's name without its bit. Their
    # clock arrival sets the arcs of the top's Liberty view.
    set top_registers {}
    foreach pin [all_registers -clock_pins] {
        set cell [cell_of $pin]
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[group_of $cell] eq "spine" && ![string match fakeram* $master]} {
            dict set top_registers $cell $pin
        }
    }
    set port_registers {}
    foreach {side ports} [list in [all_inputs -no_clocks] out [all_outputs]] {
        foreach port $ports {
            set name [get_full_name $port]
            if {[string match scan_* $name] || [string match *rst_n $name]} {
                continue
            }
            set port_group [regsub {\[[0-9]+\]$} $name ""]
            if {![dict exists $port_registers [list $port_group $side]]} {
                dict set port_registers [list $port_group $side] {}
            }
            if {$side eq "in"} {
                set ends [get_fanout -from $port -flat -endpoints_only]
            } else {
                set ends [get_fanin -to $port -flat -startpoints_only]
            }
            foreach end $ends {
                set cell [cell_of $end]
                if {[dict exists $top_registers $cell]} {
                    dict set port_registers [list $port_group $side] $cell 1
                }
            }
        }
    }
    set dump [open $out/top_port_registers.tsv w]
    puts $dump [join {port side pin early late} "\t"]
    foreach key [lsort [dict keys $port_registers]] {
        lassign $key port_group side
        foreach cell [lsort [dict keys [dict get $port_registers $key]]] {
            set pin [dict get $top_registers $cell]
            puts $dump [join [concat [list $port_group $side [get_full_name $pin]] [arrivals $pin]] "\t"]
        }
    }
    puts $dump end
    close $dump
}

report_line end
close $summary
close $paths

} message]} {
    puts "Error: $message"
    exit 1
}
exit 0
