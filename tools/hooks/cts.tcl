check_run {placement power_grid clocked timed}
# Bound on skew, which the tree builder would otherwise spend on timing
lappend cts_options -max_skew $clock_max_skew
