# Repair of the readback ECO, on sign-off's parasitics of the patched layout

source flow/settings.tcl
source flow/common.tcl
source eco/cones.tcl
set stage_dir $::env(ECO_STAGE)
file mkdir $stage_dir

set ::clock_tree_built 1
read_db $::env(ECO_START_ODB)
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_sdc -mode func $::env(FLOW_SDC)
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
foreach mode {func shift} {
    define_scene ${mode}_ss -mode $mode -liberty $slow_libs
    define_scene ${mode}_ff -mode $mode -liberty $fast_libs
}
set_mode func
source $rc_script
read_spef $::env(ECO_START_SPEF)
read_constraints
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

set registers [split [string trim [read_file $::env(ECO_REGISTERS)]] \n]
set start [instance_places $block]
set start_cone [fanin_cells $block $registers]
puts [format "patched layout: setup WNS %.1f ps (func_ss), hold WNS %.1f ps (func_ff)" \
    [sta::worst_slack -max -scene func_ss] [sta::worst_slack -min -scene func_ff]]
report_check_types -violators -max_slew -max_capacitance -max_fanout > $stage_dir/limits_before.rpt

# Repair
# Setup and hold are repaired only at ends that miss: with a margin, the router would also pad
# the frozen layout's narrow ends. The hook adds the router's own options for that.
set hold_options {}
run_hook readback_repair
remove_fillers
global_route -start_incremental

# Every cell in place is dont_touch while the router repairs, which otherwise resizes a cell of kvc's
# layout that drives a net of the patch (a NAND2x1 of kvc's layout became NAND2x2 in one run), and
# the frozen check forbids that. The repair can then only add buffers.
set touchable {}
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend touchable $inst
    }
}
repair_design
repair_timing -setup

# Hold bound in ps. The goal allows +2.2 ps at FF, and the bound keeps 0.8 ps for extraction.
set readback_hold_bound 3.0
set hold_missed 0
foreach scene {func_ff shift_ff} {
    if {[sta::worst_slack -min -scene $scene] < $readback_hold_bound} {
        set hold_missed 1
    }
}
if {$hold_missed} {
    repair_timing -hold -hold_margin $readback_hold_bound {*}$hold_options
}
foreach inst $touchable {
    $inst setDoNotTouch 0
}

# Placement of the repair cells alone
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $stage_dir/violations.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_supply_pins
drt::check_drc -output_file $stage_dir/drc.rpt
set markers [$block findMarkerCategory DRC]
set violations [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]

report_changes $block $start $start_cone $registers $stage_dir/changes.txt 0
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
set physical_only [list $tap_master {*}$fill_cells]
write_verilog -remove_cells $physical_only $stage_dir/$design.v

# Flow's extraction, for the hand-off files
extract_design $stage_dir/$design.spef
read_spef $stage_dir/$design.spef
read_constraints
set report [open $stage_dir/summary.txt w]
puts $report "router violations $violations"
foreach scene {func_ss shift_ss func_ff shift_ff} {
    set_mode [lindex [split $scene _] 0]
    puts $report [format "%s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $scene \
        [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
        [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}
set_mode func
close $report
puts [read_file $stage_dir/summary.txt]
if {$violations > 0} {
    error "$violations router violations, listed in $stage_dir/drc.rpt"
}
run_hook readback_checks
