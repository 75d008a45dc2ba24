# Clock tree of kvc, and timing repair behind it

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set stage_dir $::env(FLOW_BUILD)/cts
file mkdir $stage_dir

read_stage_design detail_place {ss ff}
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set cts_options {}
run_hook cts

# Port buffers
buffer_ports
detailed_placement

# Clock tree
# The SRAM clock pins stay on the tree, which balances them with the registers. The
# hook adds the router's own options (cts_options), such as a bound on skew.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$cts_options

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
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
repair_timing -setup -setup_margin $setup_margin
# Hold here rests on placement estimates, and the fast delays of a session that read the slow
# libraries first are approximate. The ECO stage repairs hold on extracted parasitics with the
# fast corner alone.
repair_timing -hold -hold_margin $hold_margin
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
