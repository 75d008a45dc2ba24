# Constraints of the kvc hand-off package, with the port budgets resolved on the routed layout
#
# The source constraints count each port budget from the register whose clock arrives nearest
# the registers' mean, which the sign-off SDC helper picks as the constraints are read. The
# package must stand on its own, so this stage reads the routed database with the SS and FF
# libraries loaded together, lets the helper pick that register in each mode, and writes each
# source SDC again with the register's clock pin named literally in every budget. Each written
# file differs from its source only in its header, the budgets and the line that replaces the
# helper (a propagated clock, which the helper also set). The stage fails where a source line
# that it replaces is missing, or where the written file would still name the helper.
#
# Environment: FLOW_BUILD, FLOW_SDC, FLOW_SHIFT_SDC, PACKAGE_SDC_DIR (output folder) and
# PACKAGE_SOURCES (paths whose last commit the headers name).

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set out_dir $::env(PACKAGE_SDC_DIR)
file mkdir $out_dir

set ::clock_tree_built 1
read_stage_design final {ss ff}
read_spef $::env(FLOW_BUILD)/final/$design.spef
read_constraints

# Midway between early and late arrival of the clock's rising edge at a clock pin, in ps
proc rise_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "package_sdc: no rising arrival of clk at [get_full_name $pin] in $scene: $text"
    }
    expr {($early + $late) / 2.0}
}

# Commit of the sources, as the views' first lines name it
set sources [split $::env(PACKAGE_SOURCES)]
set commit [exec git log -1 --format=%h -- {*}$sources]
if {$commit eq ""} {
    error "package_sdc: no commit holds $sources"
}
if {[catch {exec git diff --quiet HEAD -- {*}$sources}]} {
    append commit " with uncommitted changes"
}

set resolved [open $out_dir/reference.txt w]
foreach {mode source} [list func $::env(FLOW_SDC) shift $::env(FLOW_SHIFT_SDC)] {
    set_mode $mode
    set picked [at_mean_arrival clk]
    if {[llength $picked] != 4 || [lindex $picked 2] ne "-reference_pin"} {
        error "package_sdc: the helper gave '$picked' in $mode, not a clock and a reference pin"
    }
    set pin [lindex $picked 3]
    set pin_name [get_full_name $pin]
    set offsets {}
    foreach corner {ss ff} {
        set mean [mean_clock_arrival clk ${mode}_$corner]
        set arrival [rise_arrival $pin ${mode}_$corner]
        lappend offsets $corner $mean [expr {$arrival - $mean}]
        puts $resolved [format "%s %s %s mean %.3f arrival %.3f offset %+.3f" \
            $mode $corner $pin_name $mean $arrival [expr {$arrival - $mean}]]
    }

    set budget "-clock clk -reference_pin \[get_pins {$pin_name}\]"
    set in [open $source]
    set lines [split [string trimright [read $in] \n] \n]
    close $in
    set name [file tail $source]
    set checksum [lindex [exec sha256sum $source] 0]
    set header [list \
        "# $name of the kvc hand-off package: written by flow/package_sdc.tcl (make handoff) from commit $commit" \
        "# Source: $source, sha256 $checksum" \
        "# Reference register: every port budget counts from the clock pin" \
        "#   $pin_name" \
        "# which the sign-off SDC helper picks at the registers' mean clock arrival on the routed layout" \
        "# (kvc.v and kvc.spef of this package), with the SS and FF corners loaded together: of the block's" \
        "# registers, the one whose larger distance from the two corners' means is the smallest. Midway" \
        "# between its early and late arrival, its clock arrives"]
    foreach {corner mean offset} $offsets {
        lappend header [format "#   %s: %+.3f ps from the registers' mean of %.3f ps" \
            [string toupper $corner] $offset $mean]
    }
    lappend header \
        "# With one corner loaded alone, the helper picks the register nearest that corner's mean instead." \
        "# An output's budget counts to this pin, so its slack takes clock reconvergence credit over the" \
        "# clock path that the output's register shares with this register, and another register would" \
        "# give outputs another credit." \
        "# This file reads only kvc_boundary.tcl, beside it, and propagates the clock (below)." \
        "#"
    set written {}
    set replaced 0
    set helper 0
    foreach line $lines {
        if {[regexp {^source /opt/signoff/sdc\.tcl$} $line]} {
            incr helper
            lappend written "# The routed clock tree is in the netlist, so its latency is propagated" \
                "set_propagated_clock \[get_clocks clk\]"
            continue
        }
        if {[regexp {^set outside \[at_mean_arrival clk\]$} $line]} {
            incr helper
            continue
        }
        set count [regsub -all {\{\*\}\$outside} $line $budget line]
        incr replaced $count
        lappend written $line
    }
    if {$helper != 2} {
        error "package_sdc: $source does not source the helper and call at_mean_arrival once each"
    }
    if {$replaced == 0} {
        error "package_sdc: $source has no budget that counts from \$outside"
    }
    foreach line $written {
        if {[regexp {\$outside|at_mean_arrival|mean_clock_arrival|/opt/signoff} $line]
                || [regexp {^\s*source\s+/} $line]} {
            error "package_sdc: written $name still reads the helper: $line"
        }
    }
    set stream [open $out_dir/$name w]
    puts $stream [join [concat $header $written] \n]
    close $stream
    puts [format "package_sdc: %s, %d budgets from %s" $name $replaced $pin_name]
}
close $resolved
