check_run {placement power_grid clocked timed}
# Hold repair pads only the ends under the margin. By default the router also pads ends that
# meet the margin narrowly, which took most of the hold cells on global routes.
lappend hold_options -hold_missed_only
