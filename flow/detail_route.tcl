# Detailed route of kvc

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set stage_dir $::env(FLOW_BUILD)/detail_route
file mkdir $stage_dir

set ::clock_tree_built 1
read_stage_design global_route {ss ff}
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook detail_route

detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $stage_dir/violations.rpt -verbose 1

global_connect
check_supply_pins

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def

# Parasitics for the ECO
# They are extracted after the database is written, since extraction drops the router's patches.
extract_design $stage_dir/$design.spef
