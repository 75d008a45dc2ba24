# Where the lanes stand and how long the codebook read-data and lane-to-tree wires are, on one stage

source [file join [file dirname [info script]] .. flow settings.tcl]

proc stop {message} {
    puts "lane_figures: FAIL: $message"
    exit 1
}

foreach name {FLOW_BUILD LANES_STAGE LANES_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
# Global routes by default, drawn wires with detailed_route, and none before routing
set kind [expr {[info exists ::env(LANES_ROUTES)] && $::env(LANES_ROUTES) ne "" ? $::env(LANES_ROUTES) : "global_route"}]
if {$kind ni {global_route detailed_route none}} {
    stop "LANES_ROUTES is $kind, not global_route, detailed_route or none"
}
set stage_db $::env(FLOW_BUILD)/$::env(LANES_STAGE)/$design.odb
if {![file isfile $stage_db]} {
    stop "no database $stage_db"
}
read_db $stage_db
set block [ord::get_db_block]
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

proc lane_of {inst} {
    expr {[regexp {^g_lane\\?\[([0-9]+)\\?\]\.} [$inst getName] -> lane] ? $lane : ""}
}

# Codebook macros and the top of their read-data pins
set macros {}
set pin_top -1e12
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $codebook_master} {
        continue
    }
    if {![regexp $codebook_pattern [$inst getName] -> index]} {
        stop "codebook macro [$inst getName] does not match $codebook_pattern"
    }
    lappend macros $index $inst
    foreach iterm [$inst getITerms] {
        if {[string match {rd_out*} [[$iterm getMTerm] getName]]} {
            set pin_top [expr {max($pin_top, [[$iterm getBBox] yMax] / $micron)}]
        }
    }
}
# Four codebook macros unless the settings give another count (kvc_wide has two)
set codebook_count [expr {[info exists codebook_macro_count] ? $codebook_macro_count : 4}]
if {[llength $macros] != 2 * $codebook_count} {
    stop "found [expr {[llength $macros] / 2}] codebook macros, not $codebook_count"
}
set macro_bottom [expr {[[[lindex $macros 1] getBBox] yMin] / $micron}]
set channel_bottom [expr {$macro_bottom - $macro_halo}]

# Read-data connections, from a macro pin through any buffers to a lane's centroid register
set connections [dict create]
foreach {index inst} $macros {
    foreach iterm [$inst getITerms] {
        if {![regexp {^rd_out\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set nets {}
        set lanes {}
        set pending [list [$iterm getNet]]
        while {[llength $pending] > 0} {
            set pending [lassign $pending net]
            lappend nets [$net getName]
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set cell [$load getInst]
                set lane [lane_of $cell]
                if {$lane ne ""} {
                    lappend lanes $lane
                    continue
                }
                set outputs [lmap pin [$cell getITerms] {
                    expr {[$pin isOutputSignal] && [$pin getNet] ne "NULL" ? [$pin getNet] : [continue]}
                }]
                if {[llength $outputs] != 1 || [llength $nets] > 8} {
                    stop "read data of macro $index bit $bit reach [$cell getName]"
                }
                lappend pending {*}$outputs
            }
        }
        set lanes [lsort -unique $lanes]
        if {[llength $lanes] != 1} {
            stop "read data of macro $index bit $bit reach lanes {$lanes}"
        }
        dict set connections $index/$bit [list $lanes $nets]
    }
}
if {[dict size $connections] != 512} {
    stop "found [dict size $connections] read-data connections, not 512"
}

# Nets driven in a lane and loaded in the tree
set tree_nets {}
foreach net [$block getNets] {
    set driven 0
    set loaded 0
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[$iterm isOutputSignal] && [string match $lane_pattern $name]} {
            set driven 1
        } elseif {[$iterm isInputSignal] && [string match $tree_pattern $name]} {
            set loaded 1
        }
    }
    if {$driven && $loaded && [$net getSigType] eq "SIGNAL"} {
        lappend tree_nets [$net getName]
    }
}
if {[llength $tree_nets] == 0} {
    stop "no net from a lane to the tree"
}

# Route lengths
# The length file escapes brackets in names where odb does not, so both lose the backslashes.
if {$kind ne "none"} {
    set read_nets [concat {*}[lmap {key entry} $connections { lindex $entry 1 }]]
    set length_file [file rootname $::env(LANES_REPORT)].lengths
    report_wire_length -net [concat $read_nets $tree_nets] -$kind -file $length_file
    set prefix [dict get {global_route grt detailed_route drt} $kind]
    set channel [open $length_file]
    foreach line [split [read $channel] \n] {
        if {[regexp "^$prefix: (\\S+) (\[0-9.\]+) " $line -> net length]} {
            set length_of([string map {\\ {}} $net]) $length
        }
    }
    close $channel
}
proc length {nets} {
    set sum 0.0
    foreach net $nets {
        set name [string map {\\ {}} $net]
        if {![info exists ::length_of($name)]} {
            stop "no $::kind length for net $net"
        }
        set sum [expr {$sum + $::length_of($name)}]
    }
    return $sum
}
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Lane cells by height: below the codebook row, beside the read-data pins, or above them
set lanes [lsort -integer -unique [lmap {key entry} $connections { lindex $entry 0 }]]
foreach lane $lanes {
    foreach part {area below foot above x y} {
        set lane_area($lane,$part) 0.0
    }
}
foreach inst [$block getInsts] {
    set lane [lane_of $inst]
    if {$lane eq "" || ![info exists lane_area($lane,area)]} {
        continue
    }
    set box [$inst getBBox]
    set area [expr {[$box dx] * [$box dy] / $micron / $micron}]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    set part [expr {$y < $channel_bottom ? "below" : ($y <= $pin_top ? "foot" : "above")}]
    foreach {key value} [list area $area $part $area x [expr {$area * $x}] y [expr {$area * $y}]] {
        set lane_area($lane,$key) [expr {$lane_area($lane,$key) + $value}]
    }
}

# Cells whose centre lies outside the boxes that the settings give their lane or the tree, and how far
proc distance_outside {inst boxes} {
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2.0 / $::micron}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2.0 / $::micron}]
    set nearest 1e12
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set nearest [expr {min($nearest, max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1))}]
    }
    return $nearest
}
set boxed 0
set strays 0
set farthest 0.0
foreach inst [$block getInsts] {
    set lane [lane_of $inst]
    if {$lane ne "" && [dict exists $lane_regions $lane]} {
        set boxes [dict get $lane_regions $lane]
        # kvc_wide gives each lane's centroid registers a box of their own
        if {[info exists centroid_regions] && [dict exists $centroid_regions $lane]} {
            lappend boxes {*}[dict get $centroid_regions $lane]
        }
    } elseif {[string match $tree_pattern [$inst getName]] && [llength $argmin_tree_region] > 0} {
        set boxes $argmin_tree_region
    } else {
        continue
    }
    incr boxed
    set distance [distance_outside $inst $boxes]
    if {$distance > 0} {
        incr strays
        set farthest [expr {max($farthest, $distance)}]
    }
}

# Report
set report [open $::env(LANES_REPORT) w]
puts $report "stage $::env(LANES_STAGE), lengths from $kind"
puts $report [format "codebook row from y = %.3f um, its halo from %.3f um, read-data pins up to %.3f um" \
    $macro_bottom $channel_bottom $pin_top]
puts $report [format "%-5s %-6s %7s %7s %7s %7s %16s %8s %8s" lane slice um2 below foot above centre "rd mean" \
    "rd max"]
set totals [dict create area 0.0 below 0.0 foot 0.0 above 0.0]
set all_lengths {}
set buffered 0
foreach lane $lanes {
    set lengths {}
    set slices {}
    dict for {key entry} $connections {
        lassign $entry owner nets
        if {$owner == $lane} {
            lassign [split $key /] index bit
            lappend slices $index/[expr {$bit / 32}]
            incr buffered [expr {[llength $nets] > 1}]
            if {$kind ne "none"} {
                lappend lengths [length $nets]
            }
        }
    }
    lappend all_lengths {*}$lengths
    set area $lane_area($lane,area)
    foreach part [dict keys $totals] {
        dict set totals $part [expr {[dict get $totals $part] + $lane_area($lane,$part)}]
    }
    set wire [expr {$kind eq "none" ? {- -} : [format "%8.1f %8.1f" [mean $lengths] [tcl::mathfunc::max {*}$lengths]]}]
    puts $report [format "%-5d %-6s %7.1f %6.0f%% %6.0f%% %6.0f%% (%5.1f, %6.1f) %s" $lane [lsort -unique $slices] \
        $area [expr {100 * $lane_area($lane,below) / $area}] [expr {100 * $lane_area($lane,foot) / $area}] \
        [expr {100 * $lane_area($lane,above) / $area}] [expr {$lane_area($lane,x) / $area}] \
        [expr {$lane_area($lane,y) / $area}] $wire]
}
set area [dict get $totals area]
puts $report [format "lane area %.1f um2: below the codebook row %.1f%%, beside the read-data pins %.1f%%, above them %.1f%%" \
    $area [expr {100 * [dict get $totals below] / $area}] [expr {100 * [dict get $totals foot] / $area}] \
    [expr {100 * [dict get $totals above] / $area}]]
puts $report [format "cells with boxes in the settings %d, outside them %d, the farthest by %.2f um" \
    $boxed $strays $farthest]
if {$kind ne "none"} {
    puts $report [format "read-data connections %d (%d through buffers), %s length mean %.1f um, longest %.1f um" \
        [llength $all_lengths] $buffered $kind [mean $all_lengths] [tcl::mathfunc::max {*}$all_lengths]]
    set lengths [lmap net $tree_nets { length $net }]
    puts $report [format "lane-to-tree nets %d, %s length mean %.1f um, longest %.1f um" [llength $lengths] $kind \
        [mean $lengths] [tcl::mathfunc::max {*}$lengths]]
}
close $report
