# Revision A1, last step: the spliced DEF as the final database, with the router's check, the
# wiring check, extraction and the hand-off files

source flow/settings.tcl
source flow/common.tcl
set stage_dir $::env(A1_STAGE)
set final_dir $::env(A1_FINAL)
file mkdir $final_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $stage_dir/spliced.def
set block [ord::get_db_block]
set ::clock_tree_built 1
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
run_hook ring_low_finish

# Router's check of the whole layout
drt::check_drc -output_file $stage_dir/drc.rpt
set markers [$block findMarkerCategory DRC]
set violations [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]

write_db $final_dir/$design.odb
write_def $final_dir/$design.def
set physical_only [list $tap_master {*}$fill_cells]
write_verilog -remove_cells $physical_only $final_dir/$design.v

extract_design $final_dir/$design.spef
read_spef $final_dir/$design.spef
read_constraints

set report [open $stage_dir/summary.txt w]
puts $report "router violations $violations"
foreach scene {func_ss shift_ss func_ff shift_ff} {
    set_mode [lindex [split $scene _] 0]
    puts $report [format "%s: setup WNS %.1f ps, hold WNS %.1f ps" $scene \
        [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
close $report
set_mode func
report_checks -path_delay max -through [get_pins {u_page_manager.ring_low_level$_DFF_P_/D}] -scenes func_ss \
    -fields {fanout capacitance slew} -digits 1 > $stage_dir/register_setup.rpt
report_checks -path_delay min -through [get_pins {u_page_manager.ring_low_level$_DFF_P_/D}] -scenes func_ff \
    -fields {fanout capacitance slew} -digits 1 > $stage_dir/register_hold.rpt
puts [read [open $stage_dir/summary.txt]]

if {$violations > 0} {
    error "$violations router violations, listed in $stage_dir/drc.rpt"
}
