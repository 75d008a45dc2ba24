check_run {placement power_grid clocked routed route_violations timed hold}
