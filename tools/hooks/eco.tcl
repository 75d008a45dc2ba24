check_run {placement power_grid clocked routed route_violations timed hold}
# Hold repair pads only the ends under the margin, as on global routes
lappend hold_options -hold_missed_only
