# Slack of revision A1's fix before it is routed: A0's routed layout and the same layout with the
# fix's netlist change, both timed on placement estimates, at SS (setup) and FF (hold)

source flow/settings.tcl
source flow/common.tcl
source eco/ring_low_fix.tcl
set report_path $::env(A1_ESTIMATE_REPORT)

set ::clock_tree_built 1
read_db $::env(A1_START_ODB)
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_sdc -mode func $::env(FLOW_SDC)
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
define_scene func_ss -mode func -liberty $slow_libs
define_scene func_ff -mode func -liberty $fast_libs
set_mode func
source $rc_script
set block [ord::get_db_block]
run_hook ring_low_estimate

# Worst path through a net, as slack in ps and the path's start and end
proc through_net {net check scene} {
    set path [lindex [find_timing_paths -path_delay $check -through [get_nets $net] -scene $scene] 0]
    if {$path eq ""} {
        return [list none - -]
    }
    return [list [format %.1f [expr {[$path slack] * 1e12}]] [get_full_name [[$path path] pin]] \
        [get_full_name [[$path startpoint] pin]]]
}

proc net_length {block name} {
    set net [$block findNet $name]
    set box [$net getTermBBox]
    return [format %.1f [expr {([$box dx] + [$box dy]) / 1000.0}]]
}

proc slack_table {block nets label} {
    set lines {}
    foreach net $nets {
        set setup [through_net $net max func_ss]
        set hold [through_net $net min func_ff]
        lappend lines [format "%-6s %-24s box %5s um  setup %7s ps (%s)  hold %7s ps (%s)" $label $net \
            [net_length $block $net] [lindex $setup 0] [lindex $setup 1] [lindex $hold 0] [lindex $hold 1]]
    }
    return $lines
}

set loaded [concat [dict keys $a1_count_nets] [dict keys $a1_threshold_nets] [list $a1_old_next]]
estimate_parasitics -placement
set lines [slack_table $block $loaded A0]
lappend lines [format "A0 block: setup %.1f ps (func_ss), hold %.1f ps (func_ff)" \
    [sta::worst_slack -max -scene func_ss] [sta::worst_slack -min -scene func_ff]]

set changed [a1_apply_fix $block]
estimate_parasitics -placement
set new_nets [lsearch -all -inline $changed a1_*]
lappend lines {*}[slack_table $block [concat $loaded $new_nets] A1]
lappend lines [format "A1 block: setup %.1f ps (func_ss), hold %.1f ps (func_ff)" \
    [sta::worst_slack -max -scene func_ss] [sta::worst_slack -min -scene func_ff]]
lappend lines "changed nets: [llength $changed]" {*}$changed

set file [open $report_path w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
report_checks -path_delay max -through [get_pins $a1_register/D] -scenes func_ss -fields {fanout capacitance slew} \
    -digits 1 > [file rootname $report_path]_setup.rpt
report_checks -path_delay min -through [get_pins $a1_register/D] -scenes func_ff -fields {fanout capacitance slew} \
    -digits 1 > [file rootname $report_path]_hold.rpt
