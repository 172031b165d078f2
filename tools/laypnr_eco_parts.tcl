# laypnr holds nets to a layer range on request, which routing for a metal-only change needs
proc hold_layers {nets bottom top} {
    set sta_nets {}
    foreach net $nets {
        set sta_net [get_nets -quiet [$net getName]]
        if {[llength $sta_net] != 1} {
            error "eco route: timing network has [llength $sta_net] nets named [$net getName]"
        }
        lappend sta_nets $sta_net
    }
    set_net_routing -layers $bottom-$top $sta_nets
}

proc free_layers {nets} {
    report_net_routing
    set sta_nets {}
    foreach net $nets {
        lappend sta_nets [get_nets [$net getName]]
    }
    set_net_routing -reset $sta_nets
}

proc wiring_faults {} {
    return [check_wiring -verbose]
}
