# Functional ECO of the routed kvc: the STATUS beat reads the three registers back

source flow/settings.tcl
source flow/common.tcl
source eco/cones.tcl
set stage_dir $::env(ECO_STAGE)
file mkdir $stage_dir

# Routed kvc of release 1.1.1, timed with sign-off's parasitics. The deliberately wrong layout of
# the equivalence fault (ECO_KEEP_CONE) is not timed, since its restored cells join nets whose
# parasitics lack them.
set keep_cone [expr {[info exists ::env(ECO_KEEP_CONE)] ? $::env(ECO_KEEP_CONE) : ""}]
set ::clock_tree_built 1
read_stage_design final {ss ff}
if {$keep_cone eq ""} {
    read_spef $::env(ECO_START_SPEF)
    read_constraints
}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Start and the changed registers' cones
set registers [split [string trim [read_file $::env(ECO_REGISTERS)]] \n]
set start [instance_places $block]
set start_cone [fanin_cells $block $registers]
set kept_cone {}
if {$keep_cone ne ""} {
    set kept_cone [cone_record $block $keep_cone]
}

# Patch
# The hook makes every register, block and port take its signal from the patched netlist
# (ECO_NETLIST); it keeps the cells that still serve and removes those left dead.
remove_fillers
global_route -start_incremental
run_hook readback

# Equivalence fault: one register keeps its old cone
if {$kept_cone ne ""} {
    cone_restore $block $kept_cone
    write_def $stage_dir/$design.def
    puts "readback: [lindex $kept_cone 0] keeps its old cone, whose cells overlap others and are not routed"
    exit
}

# Placement of the new cells alone. A new cell can take the name of a cell that went, so a cell
# is held only where it stood in the start with the same master.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [$inst getPlacementStatus] eq "PLACED"
            && [dict get $start $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Routes of the changed nets
global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $stage_dir/violations.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_supply_pins

report_changes $block $start $start_cone $registers $stage_dir/changes.txt
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog -remove_cells [list $tap_master {*}$fill_cells] $stage_dir/$design.v
