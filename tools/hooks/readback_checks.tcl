# Opens, dead ends and rings in the routed metal
set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
    error "$wiring_faults wiring faults in the routed design"
}
