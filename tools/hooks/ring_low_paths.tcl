# A measurement of paths on the routed layout, which ends on the timing check alone
check_run {timed}
