# Hold ECO of the routed kvc at the fast corner, on extracted parasitics

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set stage_dir $::env(FLOW_BUILD)/eco
file mkdir $stage_dir

# The fast libraries are read alone. With the slow ones read first, the timer pairs the fast arcs
# of cells whose groups differ between the two files (FAx1, XOR2, XNOR2) with the slow groups, and
# its fast delays then differ from sign-off's by up to 5 ps an arc.
set ::clock_tree_built 1
read_stage_design detail_route {ff}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
# The hook adds the router's own options of hold repair (hold_options)
set hold_options {}
run_hook eco

# Extracted timing
# A scene is repaired once its hold slack falls under the margin, since sign-off extracts anew.
read_spef $::env(FLOW_BUILD)/detail_route/$design.spef
read_constraints
set fast_scenes {func_ff shift_ff}
set failing {}
foreach scene $fast_scenes {
    set hold [sta::worst_slack -min -scene $scene]
    puts [format "extracted %s: hold WNS %.1f TNS %.1f" $scene $hold [sta::total_negative_slack -min -scene $scene]]
    if {$hold < $eco_hold_margin} {
        lappend failing $scene
    }
}

if {[llength $failing] == 0} {
    puts "every fast scene meets the hold margin after extraction, so the routed design stays as it is"
} else {
    puts "repairing [join $failing {, }]"
    global_route -start_incremental
    repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_options
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
        -output_drc $stage_dir/violations.rpt -verbose 1
}

global_connect
check_supply_pins

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def

# Fast corner after the ECO
extract_design $stage_dir/$design.spef
read_spef $stage_dir/$design.spef
read_constraints
set report [open $stage_dir/summary.txt w]
foreach scene $fast_scenes {
    set mode [lindex [split $scene _] 0]
    set_mode $mode
    puts $report [format "%s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $scene \
        [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
        [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}
set_mode func
puts $report [format "func_ff: mean clock arrival %.1f ps" [mean_clock_arrival $clock_port func_ff]]
close $report
report_checks -path_delay min -scenes func_ff -group_path_count $report_paths -fields {fanout capacitance slew} \
    -digits 1 > $stage_dir/hold.rpt
