# Fill, final checks and hand-off files of the routed kvc

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set stage_dir $::env(FLOW_BUILD)/finish
set final_dir $::env(FLOW_BUILD)/final
file mkdir $stage_dir $final_dir

set ::clock_tree_built 1
# The slow corner alone, since the fast one has its own session in the ECO stage and in the views
read_stage_design eco {ss}
run_hook finish

# Fill
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supply_pins
check_macros
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Router's check
drt::check_drc -output_file $stage_dir/drc.rpt
set markers [[ord::get_db_block] findMarkerCategory DRC]
set violations [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]

# Hand-off files
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
set physical_only [list $tap_master {*}$fill_cells]
write_verilog -remove_cells $physical_only $final_dir/$design.v

extract_design $final_dir/$design.spef
read_spef $final_dir/$design.spef
read_constraints

# Summary
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] ni $physical_only} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set report [open $stage_dir/summary.txt w]
puts $report [format "standard cells %d, %.1f um2, with macros %.2f%% of the core (taps and fill not counted)" \
    $cells $cell_area [expr {100 * ($cell_area + $macro_area) / ([$core dx] * [$core dy] / 1e6)}]]
puts $report "router violations $violations"
foreach scene {func_ss shift_ss} {
    set mode [lindex [split $scene _] 0]
    set_mode $mode
    puts $report [format "%s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $scene \
        [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
        [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}
set_mode func
puts $report [format "func_ss: mean clock arrival %.1f ps" [mean_clock_arrival $clock_port func_ss]]
set fast [open $::env(FLOW_BUILD)/eco/summary.txt]
puts -nonewline $report [read $fast]
close $fast
close $report
report_clock_skew > $stage_dir/clock_skew.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $stage_dir/limits.rpt
report_checks -path_delay max -group_path_count $report_paths -fields {fanout capacitance slew} -digits 1 \
    > $stage_dir/setup.rpt

if {$violations > 0} {
    error "$violations router violations, listed in $stage_dir/drc.rpt"
}
