check_run {placement power_grid clocked timed}
