# Hold-repair cells of each layout stage, and those of the last stage by the stage that
# inserted them and by the kind of end they protect (scripts/hold_census.tcl gives the rule).
#
# HOLD_STAGES: stage=DEF pairs in flow order; the last one is taken apart.
# HOLD_REPORT: the table to write.

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] hold_census.tcl]

proc stop {message} {
    puts "hold_stages: FAIL: $message"
    exit 1
}
if {![info exists ::env(HOLD_STAGES)] || ![info exists ::env(HOLD_REPORT)]} {
    stop "HOLD_STAGES and HOLD_REPORT must be set"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

set stages {}
foreach pair $::env(HOLD_STAGES) {
    if {![regexp {^([a-z_]+)=(.+)$} $pair -> stage def]} {
        stop "not a stage=DEF pair: $pair"
    }
    if {![file isfile $def]} {
        stop "$def does not exist"
    }
    read_def $def
    set census($stage) [hold_census::count [ord::get_db_block]]
    lappend stages $stage
    odb::dbChip_destroy [[ord::get_db] getChip]
}
if {[llength $stages] == 0} {
    stop "no stages"
}

set last [lindex $stages end]
set kinds $hold_census::kinds
set report [open $::env(HOLD_REPORT) w]
puts $report "hold-repair cells by stage (cells present after each stage)"
foreach stage $stages {
    puts $report [format "  %-14s %6d  %s" $stage [dict get $census($stage) cells] \
        [hold_census::format_split [dict get $census($stage) masters]]]
}

# Each cell of the last stage goes to the first stage that has it
foreach stage $stages {
    foreach kind $kinds {
        set inserted($stage,$kind) 0
    }
}
dict for {name kind} [dict get $census($last) kind_of] {
    foreach stage $stages {
        if {[dict exists $census($stage) kind_of $name]} {
            incr inserted($stage,$kind)
            break
        }
    }
}
puts $report ""
puts $report "hold-repair cells of $last by the stage that inserted them and the kind of end they protect"
puts $report [format "  %-14s %s %7s" stage [join [lmap kind $kinds { format %6s $kind }] " "] total]
foreach stage $stages {
    set row [lmap kind $kinds { set inserted($stage,$kind) }]
    puts $report [format "  %-14s %s %7d" $stage [join [lmap count $row { format %6d $count }] " "] \
        [tcl::mathop::+ {*}$row]]
}
set totals [lmap kind $kinds { dict get $census($last) by_kind $kind }]
puts $report [format "  %-14s %s %7d" total [join [lmap count $totals { format %6d $count }] " "] \
    [dict get $census($last) cells]]
puts $report ""
puts $report "pins driven by the last cell of each repair chain in $last, by kind"
puts $report "  [hold_census::format_split [dict get $census($last) chain_pins]]"
puts $report "  cells that drive another hold-repair cell: [dict get $census($last) into_hold]"
close $report
puts "hold_stages: wrote $::env(HOLD_REPORT)"
