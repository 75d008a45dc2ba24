# The spliced layout is complete, so the run ends on every check of a routed block
check_run {placement power_grid clocked routed route_violations timed setup hold}
# Opens, dead ends and rings in the routed metal
set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
    error "$wiring_faults wiring faults in the routed design"
}
