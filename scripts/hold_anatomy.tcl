# Hold before repair, path by path: the clock tree as the clock-tree stage leaves it before its
# repair, timed as that stage times it, with the worst hold path to each end that the repair
# would work on written out in full, once with the derates of the constraints and once without.
# scripts/hold_anatomy.py takes the reports apart.
#
# ANATOMY_WORK: folder for the reports.
# ANATOMY_CORNERS: corners of the session (default "ss ff", as the clock-tree stage has them).

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]

set work $::env(ANATOMY_WORK)
file mkdir $work
set corners [expr {[info exists ::env(ANATOMY_CORNERS)] ? $::env(ANATOMY_CORNERS) : "ss ff"}]

set ::clock_tree_built 1
read_stage_design cts_tree $corners
run_hook hold_anatomy
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set summary [open $work/session.txt w]
puts $summary "corners: $corners"
set scenes {}
foreach corner $corners {
    lappend scenes func_$corner
    if {$corner ne "tt"} {
        lappend scenes shift_$corner
    }
}
foreach scene $scenes {
    puts $summary [format "%s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $scene \
        [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
        [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}

# Ends by kind, as scripts/hold_census.tcl sorts them
set block [ord::get_db_block]
foreach kind {SI D SRAM other} {
    set pins($kind) {}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set is_macro [$master isBlock]
    set is_flop 0
    foreach pattern {DFF* SDF* DHL* DLL*} {
        if {[string match $pattern [$master getName]]} {
            set is_flop 1
        }
    }
    if {!$is_macro && !$is_flop} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$is_macro} {
            if {$pin ne "clk"} {
                lappend pins(SRAM) [$inst getName]/$pin
            }
        } elseif {$pin eq "SI"} {
            lappend pins(SI) [$inst getName]/$pin
        } elseif {$pin eq "D"} {
            lappend pins(D) [$inst getName]/$pin
        }
    }
}

# The fast scene of the functional mode; the shift mode gives the same hold on these ends.
set scene func_ff
set_mode func
foreach kind {SI D SRAM} {
    if {[llength $pins($kind)] == 0} {
        error "no $kind ends"
    }
    set ends [find_timing_paths -path_delay min -to [get_pins $pins($kind)] -scenes $scene \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin]
    set end_pins($kind) [lsort -unique [lmap end $ends { get_full_name [get_property $end endpoint] }]]
    puts $summary "$kind: [llength $pins($kind)] ends, [llength $end_pins($kind)] under the repair's margin of $hold_margin ps"
    if {[llength $end_pins($kind)] > 0} {
        report_checks -path_delay min -scenes $scene -to [get_pins $end_pins($kind)] -group_path_count 100000 \
            -endpoint_path_count 1 -format full_clock_expanded -digits 3 > $work/derated_$kind.rpt
    }
}

# The same ends without the derates
unset_timing_derate
foreach kind {SI D SRAM} {
    if {[llength $end_pins($kind)] > 0} {
        report_checks -path_delay min -scenes $scene -to [get_pins $end_pins($kind)] -group_path_count 100000 \
            -endpoint_path_count 1 -format full_clock_expanded -digits 3 > $work/underated_$kind.rpt
    }
}
close $summary
