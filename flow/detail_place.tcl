# Detailed placement of kvc

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set stage_dir $::env(FLOW_BUILD)/detail_place
file mkdir $stage_dir

read_db $::env(FLOW_BUILD)/scan_stitch/$design.odb
foreach lib $slow_libs {
    read_liberty $lib
}
read_sdc $::env(FLOW_SDC)
source $rc_script
run_hook detail_place

# Lane regions end with global placement (flow/lane_regions.tcl)
foreach group [[ord::get_db_block] getGroups] {
    if {[string match lanes_* [$group getName]]} {
        set region [$group getRegion]
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
    }
}

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supply_pins
check_macros
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
# Tap cells have no logic and stay out of the netlist for equivalence
write_verilog -remove_cells [list $tap_master] $stage_dir/${design}_placed.v
