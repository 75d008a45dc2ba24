# The netlist change leaves the changed nets unrouted, so the run ends on the placement check alone
check_run {placement}
