# Slack of revision A1's fix on sign-off's parasitics of the routed layout, at one corner
# (A1_PATHS_CORNER: ss for setup, ff for hold): through each net of the fix and each loaded net

source flow/settings.tcl
source flow/common.tcl
source eco/ring_low_fix.tcl
set corner $::env(A1_PATHS_CORNER)
set libs [dict get [dict create ss $slow_libs ff $fast_libs] $corner]
set check [expr {$corner eq "ss" ? "max" : "min"}]

set ::clock_tree_built 1
read_db $::env(A1_PATHS_ODB)
foreach lib $libs {
    read_liberty $lib
}
read_sdc -mode func $::env(FLOW_SDC)
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
define_scene func_$corner -mode func -liberty $libs
define_scene shift_$corner -mode shift -liberty $libs
set_mode func
source $rc_script
read_spef $::env(A1_PATHS_SPEF)
read_constraints
run_hook ring_low_paths
set block [ord::get_db_block]

set nets [concat [lsort [lsearch -all -inline [lmap net [$block getNets] {$net getName}] a1_*]] \
    [list $a1_old_next] [dict keys $a1_count_nets] [dict keys $a1_threshold_nets]]
set lines {}
foreach name $nets {
    set path [lindex [find_timing_paths -path_delay $check -through [get_nets $name] -scene func_$corner] 0]
    if {$path eq ""} {
        error "no timed path through $name"
    }
    lappend lines [format "%-24s %s %8.1f ps  to %s" $name [expr {$check eq "max" ? "setup" : "hold"}] \
        [expr {[$path slack] * 1e12}] [get_full_name [[$path path] pin]]]
}
lappend lines [format "block: %s %.1f ps (func_%s)" [expr {$check eq "max" ? "setup" : "hold"}] \
    [sta::worst_slack -$check -scene func_$corner] $corner]
set file [open $::env(A1_PATHS_REPORT) w]
puts $file [join $lines \n]
close $file
report_checks -path_delay $check -through [get_pins "$a1_register/D"] -scenes func_$corner \
    -fields {fanout capacitance slew} -digits 1 >> $::env(A1_PATHS_REPORT)
puts [join $lines \n]
