# A measurement on placement estimates, on which the whole block misses hold, so the run ends on
# the timing check alone
check_run {timed}
