# Global route of kvc, and timing repair on the routes

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set stage_dir $::env(FLOW_BUILD)/global_route
file mkdir $stage_dir

set ::clock_tree_built 1
read_stage_design cts {ss ff}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
dict for {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The hook adds the router's own options of hold repair (hold_options)
set hold_options {}
run_hook global_route

# The router writes its congestion reports only where a route overflows, so an old one would stay.
file delete $stage_dir/congestion.rpt $stage_dir/congestion_repaired.rpt
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
read_constraints
foreach scene {func_ss func_ff shift_ss shift_ff} {
    puts [format "routed %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $scene \
        [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
        [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}

# Repair on the routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
foreach scene {func_ss func_ff shift_ss shift_ff} {
    puts [format "repaired %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $scene \
        [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
        [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}
report_clock_skew
report_design_area

global_connect
check_supply_pins

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
