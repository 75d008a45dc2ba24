# One timing session of the package timing check (scripts/check_package_timing.py)
#
# Times a routed netlist and its parasitics in one mode, at one corner or at SS and FF together,
# and writes each port's worst setup slack (SS) and worst hold slack (FF), with the clock
# reconvergence pessimism removed on that path and the whole block's worst slack.
# It reads only the files named in its environment, so the driver can hold the session to them:
#   PT_NETLIST, PT_SPEF, PT_SDC   netlist, parasitics and the mode's constraints
#   PT_MODE                       func or shift
#   PT_CORNERS                    ss, ff, or "ss ff"
#   PT_LIBS_SS, PT_LIBS_FF        Liberty files of each corner, separated by spaces
#   PT_REPORT                     report to write
# Setup is read at SS and hold at FF; a corner that is not loaded gives no rows of its check.

set mode $::env(PT_MODE)
set corners [split $::env(PT_CORNERS)]
set libs [dict create ss [split $::env(PT_LIBS_SS)] ff [split $::env(PT_LIBS_FF)]]
foreach corner $corners {
    if {![dict exists $libs $corner]} {
        error "package_timing: corner $corner is neither ss nor ff"
    }
    foreach lib [dict get $libs $corner] {
        read_liberty $lib
    }
}
read_verilog $::env(PT_NETLIST)
link_design kvc

# The source constraints ask the sign-off helper for the reference register, which it finds
# only on a built tree; the package's own constraints name it.
set ::clock_tree_built 1
read_sdc -mode $mode $::env(PT_SDC)
foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $libs $corner]
}
set_mode $mode
read_spef $::env(PT_SPEF)
# Read again with the parasitics, so that loads and the helper's choice see them
read_sdc -mode $mode $::env(PT_SDC)

set checks {}
if {"ss" in $corners} { lappend checks setup max ${mode}_ss }
if {"ff" in $corners} { lappend checks hold min ${mode}_ff }

set report [open $::env(PT_REPORT) w]
puts $report "# package timing: mode $mode, corners $corners, constraints $::env(PT_SDC)"
# The reference pin of each port's budget, as the constraints were read
foreach port [lsort [get_ports *]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    foreach {check side scene} $checks {
        if {$direction eq "input"} {
            set ends [find_timing_paths -from $port -path_delay $side -scenes $scene \
                -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        } else {
            set ends [find_timing_paths -to $port -path_delay $side -scenes $scene \
                -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        }
        set worst ""
        set other ""
        set credit ""
        foreach end $ends {
            set slack [expr {[$end slack] * 1e12}]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set other [get_full_name [get_property $end \
                    [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]]
                # Clock reconvergence pessimism removed over the clock path that the port's
                # register shares with the reference register
                set credit [expr {abs([$end crpr]) * 1e12}]
            }
        }
        if {$worst eq ""} {
            puts $report [format "port\t%s\t%s\t%s\tnone\t-\t-" $name $direction $check]
        } else {
            puts $report [format "port\t%s\t%s\t%s\t%.4f\t%s\t%.4f" $name $direction $check $worst $other $credit]
        }
    }
}
foreach {check side scene} $checks {
    puts $report [format "block\t%s\t%s\t%.4f" $check $scene [worst_slack -$side -scene $scene]]
}
puts $report "end"
close $report
