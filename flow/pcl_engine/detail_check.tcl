# legal placement
set violations [check_placement -verbose]
if {$violations ne "" && $violations != 0} {
    error "detail_check: $violations placement violations"
}

# supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}
