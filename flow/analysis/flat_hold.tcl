source [file join [file dirname [info script]] hold_common.tcl]

set out [setting ANALYSIS_OUT]
set instances [setting ANALYSIS_INSTANCES]
file mkdir $out

# design
foreach library [setting ANALYSIS_LIBS] {
    read_liberty $library
}
read_verilog [setting ANALYSIS_ENGINE_NETLIST]
read_verilog [setting ANALYSIS_TOP_NETLIST]
if {![link_design -hier -no_black_boxes pcl_top]} {
    error "pcl_top does not link"
}

# parasitics of the top and of each engine copy
proc read_parasitics {} {
    read_spef $::env(ANALYSIS_TOP_SPEF)
    foreach instance $::instances {
        read_spef -path $instance $::env(ANALYSIS_ENGINE_SPEF)
    }
}
read_parasitics

# constraints
set ::clock_tree_built 1
set here [pwd]
cd [setting ANALYSIS_ROOT]
foreach file [setting ANALYSIS_TOP_SDC] {
    read_sdc $file
}
cd $here
set_propagated_clock [all_clocks]

# The top's constraints never see the engine's banks, so the engine's derate for their typical
# view is repeated, as the flat check does.
set banks [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $banks
set_timing_derate -late 1.10 -cell_delay $banks

# A load set after the SPEF is timed wrongly until the SPEF is read again.
read_parasitics
report_parasitic_annotation
puts "worst hold: [worst_slack -min]"

# endpoints, top hold buffers and clock pins
dump_endpoints $out/endpoints.tsv
dump_hold_buffers $out/hold_buffers.tsv {^hold}
dump_clock_pins $out/clock_pins.tsv

# port registers across each engine boundary
set groups {in key_* in upd_* in rst_n in scan_in* in scan_en out res_* out scan_out*}
set stream [open $out/port_paths.tsv w]
puts $stream [join {instance side group start end slack start_clock end_clock} "\t"]
foreach instance $instances {
    foreach {side group} $groups {
        set pins [get_pins -quiet $instance/$group]
        if {![llength $pins]} {
            error "no pins $instance/$group"
        }
        foreach end [find_timing_paths -through $pins -path_delay min -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set start [get_property $end startpoint]
            set endpoint [get_property $end endpoint]
            set start_clock -
            if {![is_port_name [get_full_name $start]]} {
                set start_clock [format %.2f [mid_arrival $start]]
            }
            set end_clock -
            if {![is_port_name [get_full_name $endpoint]]} {
                set capture [clock_pin_of $endpoint]
                if {$capture ne ""} {
                    set end_clock [format %.2f [mid_arrival $capture]]
                }
            }
            puts $stream [join [list $instance $side $group [get_full_name $start] [get_full_name $endpoint] \
                [format %.2f [get_property $end slack]] $start_clock $end_clock] "\t"]
        }
    }
}
close $stream
