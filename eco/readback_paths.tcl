# Worst paths through the cells that the readback ECO added, at one corner (PATHS_CORNER: ss or ff),
# on sign-off's parasitics of the ECO'd layout

source flow/settings.tcl
source eco/cones.tcl
set corner $::env(PATHS_CORNER)
set libs [dict get [dict create ss $slow_libs ff $fast_libs] $corner]

set ::clock_tree_built 1
read_db $::env(PATHS_ODB)
foreach lib $libs {
    read_liberty $lib
}
read_sdc -mode func $::env(FLOW_SDC)
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
define_scene func_$corner -mode func -liberty $libs
define_scene shift_$corner -mode shift -liberty $libs
set_mode func
source $rc_script
read_spef $::env(PATHS_SPEF)
read_sdc -mode func $::env(FLOW_SDC)
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)

# Output pins of the added cells
set names {}
foreach path [split $::env(PATHS_CHANGES)] {
    foreach line [split [read_file $path] \n] {
        if {[regexp {^added (\S+) \S+$} $line -> name]} {
            lappend names $name
        }
    }
}
set outputs [get_pins -of_objects [get_cells $names] -filter "direction == output"]
puts "readback_paths: [llength $names] added cells, [llength $outputs] output pins"

set check [expr {$corner eq "ss" ? "max" : "min"}]
set report [open $::env(PATHS_REPORT) w]
foreach mode {func shift} {
    set_mode $mode
    # The path gives its slack in seconds, the scene's worst slack is in the SDC's unit (ps)
    set slack [sta::worst_slack -$check -scene ${mode}_$corner]
    set through [lindex [find_timing_paths -path_delay $check -through $outputs -scene ${mode}_$corner] 0]
    puts $report [format "%s %s: %s slack %.1f ps through the patch, %.1f ps over the block" $mode $corner \
        [expr {$check eq "max" ? "setup" : "hold"}] [expr {[$through slack] * 1e12}] $slack]
}
close $report
set_mode func
report_checks -path_delay $check -through $outputs -scenes func_$corner -fields {fanout capacitance slew} -digits 1 \
    >> $::env(PATHS_REPORT)
puts [read_file $::env(PATHS_REPORT)]
