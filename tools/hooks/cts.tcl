check_run {placement power_grid clocked timed}
# Bound on skew, which the tree builder would otherwise spend on timing
lappend cts_options -max_skew $clock_max_skew
# Slew that the leaves aim at on the registers' clock pins (ps), where the grade sets one
if {[info exists clock_leaf_slew] && $clock_leaf_slew > 0} {
    lappend cts_options -max_slew $clock_leaf_slew
}
