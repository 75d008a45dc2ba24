# Hold repair pads only the ends under the bound, as in the ECO stage
lappend hold_options -hold_missed_only
