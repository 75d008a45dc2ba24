# Clock tree of kvc, and timing repair behind it

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] tree_sinks.tcl]
set stage_dir $::env(FLOW_BUILD)/cts
file mkdir $stage_dir

read_stage_design detail_place {ss ff}
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set cts_options {}
run_hook cts

# Port buffers
# Inputs take a delay cell. Their hold budget starts at the registers' mean clock arrival, and the
# registers that capture them hang late on the tree, so a fast buffer left most input paths short;
# setup repair below speeds up those that need it.
unset_dont_use [get_lib_cells $input_buffer]
buffer_ports -inputs -buffer_cell $input_buffer
set_dont_use $dont_use
buffer_ports -outputs
detailed_placement

# Clock tree
# The hook adds the router's own options (cts_options), such as a bound on skew.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$cts_options

# Port budgets follow the tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
report_clock_skew

# Scan chains and macro clocks fitted to the tree
# The first stitch, made before the tree, put neighbours on different leaves, and their skew
# and the derates on the branches that they do not share made most scan paths miss hold.
set mixed [tree_sinks::restitch_chains $scan_chains $scan_in_port $scan_out_port scan_out_buffer_ \
    $scan_data_pin $scan_output_pin $stage_dir/chains.txt]
puts "scan chains restitched by leaf: $mixed neighbours hang on different leaves"
# The macros' inputs hold for 50 ps (55 with the derate on the macros' checks), and the tree clocked
# the macros later than the registers that drive them.
foreach line [tree_sinks::hang_macro_clocks $macro_clock_pin [lindex $clock_buffers 0] $macro_clock_advance] {
    puts "macro clock: $line"
}
estimate_parasitics -placement
report_clock_skew
# The tree before repair, for taking hold apart (make hold-anatomy)
file mkdir $::env(FLOW_BUILD)/cts_tree
write_db $::env(FLOW_BUILD)/cts_tree/$design.odb
foreach scene {func_ss func_ff shift_ss shift_ff} {
    puts [format "before repair %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $scene \
        [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
        [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}

repair_design
if {$cts_repair_setup} {
    repair_timing -setup -setup_margin $setup_margin
}
# Hold is repaired from global routing on: placement estimates here put too much delay on the
# wires into the macros and too little on the scan paths, so repair here fixed ends that routing
# does not need and missed others.
detailed_placement
check_placement -verbose

estimate_parasitics -placement
foreach scene {func_ss func_ff shift_ss shift_ff} {
    puts [format "after repair %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $scene \
        [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
        [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}
report_clock_skew
report_design_area

global_connect
check_supply_pins
check_macros

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
