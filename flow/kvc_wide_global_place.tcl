# Global placement of kvc_wide, with its own regions (flow/kvc_wide_regions.tcl)

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set stage_dir $::env(FLOW_BUILD)/global_place
file mkdir $stage_dir

read_db $::env(FLOW_BUILD)/scan_swap/$design.odb
foreach lib $slow_libs {
    read_liberty $lib
}
read_sdc $::env(FLOW_SDC)
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook global_place

# Every SI and SE pin hangs on scan_en until the chains and the enable tree are stitched. Timing-driven
# placement would buffer that net, and the stitch then leaves the buffers without loads on a net that
# no mode times, since scan_en is constant in both.
if {$scan_enable_kept_in_placement} {
    set_dont_touch [get_nets $scan_enable_port]
}
source [file join [file dirname [info script]] kvc_wide_regions.tcl]
global_placement -timing_driven -density $place_density

# A grade with less room in its clock repairs setup on placement estimates before the tree, ahead
# of the chain stitch so that no repair buffer splits a chain
if {$place_repair_setup} {
    estimate_parasitics -placement
    repair_design
    repair_timing -setup -setup_margin $setup_margin
}
if {$scan_enable_kept_in_placement} {
    unset_dont_touch [get_nets $scan_enable_port]
}
if {$place_spare_cells} { source [file join [file dirname [info script]] spare_cells.tcl] }

global_connect
check_supply_pins
check_macros

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
