# Revision A1, second step: the fix's routes, in a scratch session read from the patched DEF. Every
# net that the fix leaves alone is held as special wiring, so the router cannot move it, and only the
# fix's nets and branches are routed. The splice step takes their wiring into a copy of A0's DEF.

source flow/settings.tcl
source flow/common.tcl
set stage_dir $::env(A1_STAGE)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $stage_dir/patched.def
set block [ord::get_db_block]
run_hook ring_low_route

# Branches: the new input and a pin on the net's nearest wire segment (M2 to M4) form a net of their
# own. The pin is a piece of the segment, long enough for a via to land in it clear of the rest of the
# segment, which stays held, so the branch joins the old wiring at a via and never runs along it. A
# cell pin of the net is no target, since the held wiring shuts it in.
set branch_pin_length 144
set segment_margin 54

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_segment {net x y} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    set nearest {}
    set half [expr {$::branch_pin_length / 2 + $::segment_margin}]
    while {[$shapes next $shape]} {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ni {M2 M3 M4}} {
            continue
        }
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x1 y1 x2 y2
        set horizontal [expr {$x2 - $x1 > $y2 - $y1}]
        set length [expr {$horizontal ? $x2 - $x1 : $y2 - $y1}]
        if {$length < 2 * $half} {
            continue
        }
        # The pin's centre: the point of the segment nearest the input, kept clear of its ends
        if {$horizontal} {
            set cx [expr {min(max($x, $x1 + $half), $x2 - $half)}]
            set cy [expr {($y1 + $y2) / 2}]
            set pin [list [expr {$cx - $::branch_pin_length / 2}] $y1 [expr {$cx + $::branch_pin_length / 2}] $y2]
        } else {
            set cx [expr {($x1 + $x2) / 2}]
            set cy [expr {min(max($y, $y1 + $half), $y2 - $half)}]
            set pin [list $x1 [expr {$cy - $::branch_pin_length / 2}] $x2 [expr {$cy + $::branch_pin_length / 2}]]
        }
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance [[$shape getTechLayer] getName] [list $x1 $y1 $x2 $y2] $pin]
        }
    }
    return $nearest
}

set routed {}
set branches {}
set targets [dict create]
set channel [open $stage_dir/nets.txt]
set net_lines [split [string trim [read $channel]] \n]
close $channel
foreach line $net_lines {
    lassign $line kind name inst pin
    if {$kind eq "whole"} {
        lappend routed $name
        continue
    }
    set net [$block findNet $name]
    set new_pin [[$block findInst $inst] findITerm $pin]
    lassign [pin_centre $new_pin] x y
    set segment [nearest_segment $net $x $y]
    if {$segment eq ""} {
        error "$name has no wire segment on M2 to M4 for a branch"
    }
    set branch_name a1_branch_[llength $branches]
    set branch [odb::dbNet_create $block $branch_name]
    $branch setSigType SIGNAL
    $new_pin disconnect
    $new_pin connect $branch
    lassign $segment distance layer box pin_box
    dict set targets $name [list $layer $box $pin_box]
    set bterm [odb::dbBTerm_create $branch $branch_name]
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    lassign $pin_box x1 y1 x2 y2
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
    lappend routed $branch_name
    lappend branches [format "%s %s %s %s %d %d %d %d %.1f" $branch_name $name $inst/$pin $layer {*}$pin_box \
        [expr {$distance / 1000.0}]]
}

# Every other net's wiring becomes special wiring of the same shapes
proc hold_as_special {net {skipped {}}} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            set layer [$shape getTechLayer]
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {$skipped ne "" && [list [$layer getName] $box] eq [lrange $skipped 0 1]} {
                # The segment without the branch's pin
                lassign $box x1 y1 x2 y2
                lassign [lindex $skipped 2] px1 py1 px2 py2
                if {$x2 - $x1 > $y2 - $y1} {
                    odb::dbSBox_create $swire $layer $x1 $y1 $px1 $y2 NONE
                    odb::dbSBox_create $swire $layer $px2 $y1 $x2 $y2 NONE
                } else {
                    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $py1 NONE
                    odb::dbSBox_create $swire $layer $x1 $py2 $x2 $y2 NONE
                }
            } else {
                odb::dbSBox_create $swire $layer {*}$box NONE
            }
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
}

set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $routed} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        set skipped [expr {[dict exists $targets [$net getName]] ? [dict get $targets [$net getName]] : {}}]
        hold_as_special $net $skipped
        incr held
    }
}
puts "a1: [llength $routed] nets to route, $held nets held as special wiring"

# Routes on M2 to M4, the cells' pins reached from M2
set_routing_layers -signal M2-M4
global_route -critical_nets_percentage 0 -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -output_drc $stage_dir/violations.rpt -verbose 1

# The branches' pins stand inside the core, which no placement check allows, and the splice does
# not need them
foreach line $branches {
    odb::dbBTerm_destroy [$block findBTerm [lindex $line 0]]
}

set file [open $stage_dir/branches.txt w]
puts $file [join $branches \n]
close $file
set file [open $stage_dir/routed.txt w]
puts $file [join $routed \n]
close $file
write_def $stage_dir/routed.def
