# Spare cells, placed with the design at the end of global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc spare_unit_of {name} {
    if {![regexp {^([^.]+)\.} $name -> unit]} {
        return top
    }
    if {[string match g_lane* $unit]} {
        return g_lane
    }
    return $unit
}

# Global placement may leave a cell over a macro or its halo, and legalization moves it out, so
# each cell counts at the nearest edge of the halo.
set keep_out {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_out [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
            [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
    }
}
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
proc spare_outside {keep_out core_box x y} {
    lassign $core_box core_x_low core_y_low core_x_high core_y_high
    foreach box $keep_out {
        lassign $box x_low y_low x_high y_high
        if {$x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high} {
            set moves {}
            if {$x_low >= $core_x_low} { lappend moves [list [expr {$x - $x_low}] $x_low $y] }
            if {$x_high <= $core_x_high} { lappend moves [list [expr {$x_high - $x}] $x_high $y] }
            if {$y_low >= $core_y_low} { lappend moves [list [expr {$y - $y_low}] $x $y_low] }
            if {$y_high <= $core_y_high} { lappend moves [list [expr {$y_high - $y}] $x $y_high] }
            lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
        }
    }
    list $x $y
}

# Design cells
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_master} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set reach $spare_reach
    foreach unit $spare_dense_units {
        if {[string match $unit.* $name]} {
            set reach $spare_dense_reach
            break
        }
    }
    set unit [spare_unit_of $name]
    if {$unit in $spare_sparse_units} {
        set reach $spare_sparse_reach
    }
    lassign [spare_outside $keep_out $core_box [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] x y
    lappend cells [list $x $y $reach $unit]
}

# Pins are served as cells are. The clock-tree stage buffers every port beside its pin and gives
# each macro's clock pin a buffer of its own.
set core [$block getCoreArea]
set pin_boxes {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend pin_boxes [$bterm getBBox]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
                lappend pin_boxes [$iterm getBBox]
            }
        }
    }
}
foreach box $pin_boxes {
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
    lappend cells [list $x $y $spare_reach pins]
}

# Points to serve
# Distances are Manhattan. In the coordinates u = x + y and v = x - y they are the larger of the
# two differences, so a set of cells is held by the extremes of its u and v alone. Cells are taken
# in bins of 2 um, each with the extremes of its cells, to keep the search quick.
set extremes [dict create]
foreach cell $cells {
    lassign $cell x y reach
    set u [expr {$x + $y}]
    set v [expr {$x - $y}]
    set key [list [expr {int(floor($y / 2.0))}] [expr {int(floor($x / 2.0))}] $reach]
    if {[dict exists $extremes $key]} {
        lassign [dict get $extremes $key] u_low u_high v_low v_high
        dict set extremes $key [list [expr {min($u, $u_low)}] [expr {max($u, $u_high)}] \
            [expr {min($v, $v_low)}] [expr {max($v, $v_high)}]]
    } else {
        dict set extremes $key [list $u $u $v $v]
    }
}
set points {}
foreach key [lsort -dictionary [dict keys $extremes]] {
    lappend points [list {*}[dict get $extremes $key] [lindex $key 2]]
}

# Rows in um
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {$value / double($dbu)}
    }]]
}

proc spare_row_at {rows x y} {
    set best ""
    set best_distance 0
    foreach entry $rows {
        lassign $entry row x_low y_low x_high y_high
        set distance [expr {max($x_low - $x, 0, $x - $x_high) + max($y_low - $y, 0, $y - $y_high)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $entry
            set best_distance $distance
        }
    }
    return $best
}

# The nearest spot on a row, so that no anchor stands in a macro's halo or between rows
proc spare_snap {rows anchor} {
    lassign $anchor u v
    set x [expr {($u + $v) / 2}]
    set y [expr {($u - $v) / 2}]
    lassign [spare_row_at $rows $x $y] row x_low y_low x_high y_high
    set x [expr {min(max($x, $x_low), $x_high)}]
    set y [expr {min(max($y, $y_low), $y_high)}]
    list [expr {$x + $y}] [expr {$x - $y}]
}

# The largest distance from an anchor to a point's cells, over the point's reach
proc spare_ratio {point anchor} {
    lassign $point u_low u_high v_low v_high reach
    lassign $anchor u v
    expr {max($u - $u_low, $u_high - $u, $v - $v_low, $v_high - $v) / double($reach)}
}

# The anchor that minimizes the largest distance over reach to a set of points
proc spare_centre {members} {
    set bounds [dict create]
    foreach point $members {
        lassign $point u_low u_high v_low v_high reach
        if {[dict exists $bounds $reach]} {
            lassign [dict get $bounds $reach] a b c d
            dict set bounds $reach [list [expr {min($u_low, $a)}] [expr {max($u_high, $b)}] \
                [expr {min($v_low, $c)}] [expr {max($v_high, $d)}]]
        } else {
            dict set bounds $reach [list $u_low $u_high $v_low $v_high]
        }
    }
    set ratio 0.0
    dict for {first one} $bounds {
        dict for {second other} $bounds {
            set sum [expr {double($first + $second)}]
            set ratio [expr {max($ratio, ([lindex $one 1] - [lindex $other 0]) / $sum,
                ([lindex $one 3] - [lindex $other 2]) / $sum)}]
        }
    }
    set u_range {-1e9 1e9}
    set v_range {-1e9 1e9}
    dict for {reach range} $bounds {
        lassign $range u_low u_high v_low v_high
        set u_range [list [expr {max([lindex $u_range 0], $u_high - $ratio * $reach)}] \
            [expr {min([lindex $u_range 1], $u_low + $ratio * $reach)}]]
        set v_range [list [expr {max([lindex $v_range 0], $v_high - $ratio * $reach)}] \
            [expr {min([lindex $v_range 1], $v_low + $ratio * $reach)}]]
    }
    list [expr {([lindex $u_range 0] + [lindex $u_range 1]) / 2}] [expr {([lindex $v_range 0] + [lindex $v_range 1]) / 2}]
}

# Farthest-point clustering: a new group goes to the point served worst, and every group then moves
# to the centre of the points nearest it and on to a row. Groups are added until every cell is in
# its reach of one.
proc spare_anchors {points rows} {
    set anchors {}
    while {1} {
        set worst ""
        set worst_ratio 0.0
        foreach point $points {
            set ratio 1e9
            foreach anchor $anchors {
                set ratio [expr {min($ratio, [spare_ratio $point $anchor])}]
            }
            if {$ratio > $worst_ratio} {
                set worst $point
                set worst_ratio $ratio
            }
        }
        if {$worst_ratio <= 1.0} {
            return $anchors
        }
        if {[llength $anchors] == [llength $points]} {
            error "spare cells: [llength $anchors] groups leave a cell at [format %.2f $worst_ratio] times its reach"
        }
        lassign $worst u_low u_high v_low v_high
        set anchor [spare_snap $rows [list [expr {($u_low + $u_high) / 2}] [expr {($v_low + $v_high) / 2}]]]
        if {[spare_ratio $worst $anchor] > 1.0} {
            error "spare cells: no spot on a row is in reach of the cells at u [format %.2f $u_low], v [format %.2f $v_low]"
        }
        lappend anchors $anchor

        for {set pass 0} {$pass < 2} {incr pass} {
            set members [dict create]
            foreach point $points {
                set best 0
                set best_ratio 1e9
                set index 0
                foreach anchor $anchors {
                    set ratio [spare_ratio $point $anchor]
                    if {$ratio < $best_ratio} {
                        set best $index
                        set best_ratio $ratio
                    }
                    incr index
                }
                dict lappend members $best $point
            }
            set index 0
            set anchors [lmap anchor $anchors {
                if {[dict exists $members $index]} {
                    set anchor [spare_snap $rows [spare_centre [dict get $members $index]]]
                }
                incr index
                set anchor
            }]
        }
    }
}

# Groups are numbered from south to north, and from west to east on a row.
set sites [lmap anchor [spare_anchors $points $rows] {
    lassign $anchor u v
    list [expr {($u + $v) / 2}] [expr {($u - $v) / 2}]
}]
set sites [lsort -real -index 1 [lsort -real -index 0 $sites]]

# Flop groups
# A fix adds its registers in the units outside the lanes and the tree, so every cell there gets a
# group with a flop within spare_flop_reach. The flops go one at a time to the group nearest the
# cell that is then farthest from any flop.
set flop_points [dict create]
foreach cell $cells {
    lassign $cell x y reach unit
    if {$unit ni $spare_sparse_units && $unit ne "pins"} {
        dict set flop_points [list [expr {round($x)}] [expr {round($y)}]] 1
    }
}
set flop_groups {}
while {1} {
    set worst_point ""
    set worst_distance -1.0
    foreach point [dict keys $flop_points] {
        lassign $point x y
        set distance 1e9
        foreach group $flop_groups {
            lassign [lindex $sites $group] site_x site_y
            set distance [expr {min($distance, abs($x - $site_x) + abs($y - $site_y))}]
        }
        if {$distance > $worst_distance} {
            set worst_point $point
            set worst_distance $distance
        }
    }
    if {$worst_distance <= $spare_flop_reach} {
        break
    }
    lassign $worst_point x y
    set nearest ""
    set nearest_distance 1e9
    set index 0
    foreach site $sites {
        lassign $site site_x site_y
        set distance [expr {abs($x - $site_x) + abs($y - $site_y)}]
        if {$index ni $flop_groups && $distance < $nearest_distance} {
            set nearest $index
            set nearest_distance $distance
        }
        incr index
    }
    if {$nearest eq "" || $nearest_distance > $spare_flop_reach} {
        error "spare cells: no group within $spare_flop_reach um of the cell at ($x, $y) can take a flop"
    }
    lappend flop_groups $nearest
}

# Groups
# Each group stands on two rows, centred on its anchor. Detailed placement legalizes them.
set clock_net [[$block findBTerm $clock_port] getNet]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set groups {}
set index 0
foreach site $sites {
    lassign $site anchor_x anchor_y
    set prefix spare_g[format %02d $index]
    set kinds [dict keys $spare_gates]
    lappend kinds tie
    if {$index in $flop_groups} {
        lappend kinds flop
    }

    set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
    set members {}
    set width 0
    foreach kind $kinds {
        switch $kind {
            tie {set master_name $spare_tie_master}
            flop {set master_name $spare_flop_master}
            default {set master_name [dict get $spare_gates $kind]}
        }
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare cells: no master $master_name"
        }
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        if {$kind eq "flop"} {
            # The chain stitch takes SI and QN. Until then SI hangs on scan_en, as every other
            # scan flop's does.
            [$inst findITerm D] connect $tie_net
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm $scan_enable_pin] connect $enable_net
            [$inst findITerm $scan_data_pin] connect $enable_net
        } else {
            foreach iterm [$inst getITerms] {
                if {($kind eq "tie" && [$iterm isOutputSignal]) || ($kind ne "tie" && [$iterm isInputSignal])} {
                    $iterm connect $tie_net
                }
            }
        }
        lappend members $inst
        incr width [$master getWidth]
    }

    # The first row takes the cells up to half the width, the row above the rest.
    set row_entry [spare_row_at $rows $anchor_x $anchor_y]
    set row_height [expr {[lindex $row_entry 4] - [lindex $row_entry 2]}]
    set x_start [expr {$anchor_x - $width / 4.0 / $dbu}]
    set offsets {0.0 0.0}
    set line 0
    foreach inst $members {
        set master [$inst getMaster]
        set cell_width [expr {[$master getWidth] / double($dbu)}]
        if {$line == 0 && [lindex $offsets 0] + $cell_width > $width / 2.0 / $dbu} {
            set line 1
        }
        set x [expr {$x_start + [lindex $offsets $line]}]
        lassign [spare_row_at $rows $x [expr {$anchor_y + $line * $row_height}]] row x_low y_low
        set site_width [[$row getSite] getWidth]
        set x [expr {round($x_low * $dbu) + round(($x - $x_low) * $dbu / $site_width) * $site_width}]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [expr {round($y_low * $dbu)}]
        $inst setPlacementStatus PLACED
        lset offsets $line [expr {[lindex $offsets $line] + $cell_width}]
    }

    # Repair must neither remove nor resize the gates. The flop stays open to the tree builder,
    # which stops at a dont_touch register.
    foreach inst $members {
        if {[$inst getName] ne "${prefix}_flop"} {
            $inst setDoNotTouch 1
        }
    }
    $tie_net setDoNotTouch 1
    lappend groups $members
    incr index
}

# Reach of the groups, from the centre of each group's cells
set centres [lmap members $groups {
    set x 0.0
    set y 0.0
    foreach inst $members {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
}]
set flop_centres [lmap group [lsort -integer $flop_groups] { lindex $centres $group }]
set worst 0.0
set worst_dense 0.0
set worst_sparse 0.0
set worst_flop 0.0
set served [dict create]
foreach cell $cells {
    lassign $cell x y reach unit
    if {$unit ni $spare_sparse_units && $unit ne "pins"} {
        set flop_distance 1e9
        foreach centre $flop_centres {
            lassign $centre group_x group_y
            set flop_distance [expr {min($flop_distance, abs($x - $group_x) + abs($y - $group_y))}]
        }
        set worst_flop [expr {max($worst_flop, $flop_distance)}]
    }
    set nearest 0
    set distance 1e9
    set index 0
    foreach centre $centres {
        lassign $centre group_x group_y
        set here [expr {abs($x - $group_x) + abs($y - $group_y)}]
        if {$here < $distance} {
            set nearest $index
            set distance $here
        }
        incr index
    }
    if {$unit in $spare_sparse_units} {
        set worst_sparse [expr {max($worst_sparse, $distance)}]
    } else {
        set worst [expr {max($worst, $distance)}]
    }
    if {$reach == $spare_dense_reach} {
        set worst_dense [expr {max($worst_dense, $distance)}]
    }
    dict incr served $nearest
    dict incr served_unit($nearest) $unit
}

# Report
set count [dict create]
set area 0.0
set report [open $stage_dir/spares.txt w]
puts $report [format "%-5s %8s %8s  %-18s %6s  %s" group x y unit served cells]
set index 0
foreach members $groups centre $centres {
    lassign $centre x y
    set unit ""
    set most 0
    if {[info exists served_unit($index)]} {
        dict for {name number} $served_unit($index) {
            if {$number > $most} {
                set unit $name
                set most $number
            }
        }
    }
    set served_count [expr {[dict exists $served $index] ? [dict get $served $index] : 0}]
    puts $report [format "%-5d %8.2f %8.2f  %-18s %6d  %d" $index $x $y $unit $served_count [llength $members]]
    foreach inst $members {
        set master [$inst getMaster]
        dict incr count [$master getName]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    incr index
}
puts $report ""
dict for {master number} $count {
    puts $report [format "%-24s %4d" $master $number]
}
set summary [format "spare cells: %d groups, %d with a flop, %d cells, %.2f um2; farthest cell or pin %.2f um from a group\
(control units %.2f um, lanes and tree %.2f um), farthest cell outside the lanes and tree %.2f um from a flop" \
    [llength $groups] [llength $flop_groups] [tcl::mathop::+ {*}[dict values $count]] $area $worst $worst_dense $worst_sparse $worst_flop]
puts $report $summary
close $report
puts $summary
if {$worst > $spare_distance_limit} {
    error "spare cells: a cell or pin stands [format %.2f $worst] um from the nearest group, over $spare_distance_limit um"
}
if {$worst_sparse > $spare_sparse_limit} {
    error "spare cells: a cell of the lanes or tree stands [format %.2f $worst_sparse] um from the nearest group, over $spare_sparse_limit um"
}
if {$worst_flop > $spare_flop_limit} {
    error "spare cells: a cell stands [format %.2f $worst_flop] um from the nearest flop, over $spare_flop_limit um"
}
