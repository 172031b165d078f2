# Hold repair pads only the ends that miss the margin. The margin already covers the measured
# error of the estimate against extraction, and the router's default also pads ends that meet
# it narrowly: at the engine's global route that took 671 buffers for 98 ends under the margin,
# against 98 with this setting.
if {[info procs ::repair_timing_helper_stock] eq ""} {
    rename ::repair_timing_helper ::repair_timing_helper_stock
    proc ::repair_timing_helper {args} {
        ::repair_timing_helper_stock -hold_missed_only {*}$args
    }
}
