# Floorplan and scan targets of kvc, held to the flow's settings and a placed DEF

source [file join [file dirname [info script]] .. flow settings.tcl]

# Targets
set target_utilization 0.46
# A grade with a fixed die of its own gives its planned utilization
if {[info exists ::env(CHECK_TARGET_UTILIZATION)] && $::env(CHECK_TARGET_UTILIZATION) ne ""} {
    set target_utilization $::env(CHECK_TARGET_UTILIZATION)
}
set utilization_tolerance 0.005
set target_aspect 1.5
set aspect_tolerance 0.002
set target_chains 16
set target_top_signal_level 7
set target_supply_layers {M8 M9}
set target_pin_layers {west {M4 M6} east {M4 M6} south {M5 M7}}
set target_codebook_orientations {MY R0 MY R0}
set largest_enable_fanout 32

set passed 0
set failed 0
proc verdict {ok text} {
    if {$ok} {
        puts "PASS: $text"
        incr ::passed
    } else {
        puts "FAIL: $text"
        incr ::failed
    }
}

proc level_of {layer} {
    [[ord::get_db_tech] findLayer $layer] getRoutingLevel
}

proc microns {dbu} {
    expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc overlaps {box area} {
    lassign $area x_low y_low x_high y_high
    expr {[$box xMin] < $x_high && $x_low < [$box xMax] && [$box yMin] < $y_high && $y_low < [$box yMax]}
}

# Flow settings
verdict [expr {$core_utilization == $target_utilization}] "flow utilization setting $core_utilization"
verdict [expr {$die_aspect == $target_aspect}] "flow aspect setting $die_aspect"
verdict [expr {$scan_chains == $target_chains}] "flow chain count $scan_chains"

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

foreach {name range} [list signal $signal_layers clock $clock_layers] {
    lassign [split $range -] low high
    verdict [expr {[level_of $high] <= $target_top_signal_level}] "$name routing layers $range"
}
set pin_layers [concat $pin_layers_west_east $pin_layers_south]
verdict [expr {[tcl::mathfunc::max {*}[lmap layer $pin_layers { level_of $layer }]] <= $target_top_signal_level}] \
    "pin layers $pin_layers"
verdict [expr {$supply_pin_layer eq [lindex $target_supply_layers end] &&
    [llength [lmap layer $target_supply_layers { expr {$layer in $strap_layers ? $layer : [continue]} }]] == 2}] \
    "supply straps on $strap_layers, pins on $supply_pin_layer"

# Utilization at the floorplan
# The scan flops are in and the placer has not yet added buffers.
read_def $::env(CHECK_SCAN_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $tap_master} {
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set utilization [expr {$area / $core_area}]
verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "utilization at the floorplan %.2f%% (cells after scan insertion and macros over the core)" \
        [expr {100 * $utilization}]]

odb::dbChip_destroy [[ord::get_db] getChip]
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# Outline
# A grade that drops into another's place has that grade's die
if {[info exists ::env(CHECK_TARGET_DIE)] && $::env(CHECK_TARGET_DIE) ne ""} {
    lassign $::env(CHECK_TARGET_DIE) target_width target_height
    verdict [expr {abs($die_width - $target_width) < 0.001 && abs($die_height - $target_height) < 0.001}] \
        [format "die %.3f x %.3f um, the same as %.3f x %.3f um" $die_width $die_height $target_width $target_height]
}
set aspect [expr {$die_height / $die_width}]
verdict [expr {abs($aspect - $target_aspect) <= $aspect_tolerance * $target_aspect}] \
    [format "outline %.3f x %.3f um, west and east edges %.4f times the others" $die_width $die_height $aspect]

# Macros
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set halo [ord::microns_to_dbu $macro_halo]
set least_row [ord::microns_to_dbu $macro_min_row]
foreach inst $macros {
    set box [$inst getBBox]
    set gaps [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
        [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]]
    set ok [expr {[llength [lmap gap $gaps { expr {$gap == 0 || $gap >= $least_row + $halo ? [continue] : $gap} }]] == 0}]
    verdict $ok "[$inst getName] flush with each core edge or $macro_min_row um of row beyond its halo"
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] && [$other_box xMin] >= [$box xMax]} {
            set gap [expr {[$other_box xMin] - [$box xMax]}]
            if {$gap > 0 && $gap < $least_row + 2 * $halo} {
                verdict 0 "[$inst getName] and [$other getName] leave a channel of [microns $gap] um without taps"
            }
        }
    }
}

set codebooks {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq $codebook_master && [regexp $codebook_pattern [$inst getName] -> index]} {
        dict set codebooks $index $inst
    }
}
verdict [expr {[lsort -integer [dict keys $codebooks]] eq {0 1 2 3}}] "codebook macros 0 to 3"
if {[dict size $codebooks] == 4} {
    set previous_x -1
    foreach index {0 1 2 3} orientation $target_codebook_orientations {
        set inst [dict get $codebooks $index]
        set box [$inst getBBox]
        verdict [expr {[$inst getOrient] eq $orientation && [$box yMax] == [$core yMax] && [$box xMin] > $previous_x}] \
            "codebook $index $orientation against the north edge, west to east in order (got [$inst getOrient])"
        set previous_x [$box xMin]
    }
    set channel_low [expr {[[[dict get $codebooks 1] getBBox] xMin] - [[[dict get $codebooks 0] getBBox] xMax]}]
    set channel_high [expr {[[[dict get $codebooks 3] getBBox] xMin] - [[[dict get $codebooks 2] getBBox] xMax]}]
    verdict [expr {abs($channel_low - $channel_high) <= [ord::microns_to_dbu $site_width] &&
        $channel_low >= $least_row + 2 * $halo}] \
        "lane channels [microns $channel_low] and [microns $channel_high] um"
}

set tables [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} \
    [lmap inst $macros { expr {[[$inst getMaster] getName] eq $table_master ? $inst : [continue]} }]]
verdict [expr {[llength $tables] == 2}] "two table macros"
if {[llength $tables] == 2} {
    lassign $tables west east
    set east_gap [expr {[$core xMax] - [[$east getBBox] xMax]}]
    verdict [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"}] \
        "table macros face each other (got [$west getOrient] [$east getOrient])"
    verdict [expr {[[$west getBBox] yMin] == [$core yMin] && [[$east getBBox] yMin] == [$core yMin] &&
        [[$west getBBox] xMin] > ([$core xMin] + [$core xMax]) / 2}] "table macros on the south edge, in its east half"
    verdict [expr {$east_gap >= $least_row + $halo}] "table macros [microns $east_gap] um off the east edge"
}

# Keep-outs
set intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    foreach cell $cells {
        if {[overlaps [$cell getBBox] $keep_out]} {
            incr intruders
        }
    }
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $keep_out]} {
            incr intruders
        }
    }
}
verdict [expr {$intruders == 0}] "no cell or row within $macro_halo um of a macro ($intruders found)"

# Pins
proc edge_of {box} {
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return inside
}

set half_height [expr {[$die yMin] + [$die dy] / 2}]
set misplaced {}
set along {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob $name {
        in_* { set edge west }
        out_* - irq_* { set edge east }
        default { set edge south }
    }
    set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
    if {[llength $boxes] == 0} {
        lappend misplaced "$name unplaced"
        continue
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[edge_of $box] ne $edge || $layer ni [dict get $target_pin_layers $edge] ||
        ($edge ne "south" && $center_y > $half_height)} {
        lappend misplaced "$name on [edge_of $box] $layer"
    }
    dict lappend along $edge [list $name [expr {$edge eq "south" ? $center_x : $center_y}]]
}
verdict [expr {[llength $misplaced] == 0}] \
    "in_ pins west, out_ and irq_ pins east, both on the south half, the rest south, on their layers [lrange $misplaced 0 4]"

# No west or east pin beside a macro or its halo. A macro stands beside an edge when less than
# a tapped row piece (macro_min_row) lies between its halo and the core edge; its obstruction
# then takes the pin's layer, and a pin at the height of the macro or its halo has no way in.
set beside {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set edge [edge_of $box]
            if {$edge ni {west east}} continue
            foreach inst $macros {
                set macro_box [$inst getBBox]
                set row_between [expr {$edge eq "west" ? [$macro_box xMin] - $halo - [$core xMin]
                    : [$core xMax] - [$macro_box xMax] - $halo}]
                if {$row_between < $least_row && [$box yMin] < [$macro_box yMax] + $halo &&
                    [$macro_box yMin] - $halo < [$box yMax]} {
                    lappend beside "[$bterm getName] beside [$inst getName]"
                }
            }
        }
    }
}
verdict [expr {[llength $beside] == 0}] \
    "no west or east pin beside a macro or its halo ([llength $beside] found) [lrange $beside 0 4]"

set disordered {}
set interleaved {}
dict for {edge pins} $along {
    set pins [lsort -integer -index 1 $pins]
    set buses {}
    set position 0
    foreach pin $pins {
        if {[regexp {^(.*)\[([0-9]+)\]$} [lindex $pin 0] -> base bit]} {
            dict lappend buses $base [list $bit $position]
        }
        incr position
    }
    dict for {base bits} $buses {
        set by_bit [lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }]
        if {$by_bit ne [lsort -integer $by_bit]} {
            lappend disordered $base
        }
        if {$base eq "in_data" && [tcl::mathfunc::max {*}$by_bit] - [tcl::mathfunc::min {*}$by_bit] != [llength $by_bit] - 1} {
            lappend interleaved $base
        }
    }
}
verdict [expr {[llength $disordered] == 0}] "buses in bit order along their edges [join $disordered]"
verdict [expr {[llength $interleaved] == 0}] "in_data interleaved with nothing"

# Supply pins and straps
set supply_ok 1
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
                    set supply_ok 0
                }
            }
        }
    }
    set strap_layers {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL"} {
                dict set strap_layers [[$box getTechLayer] getName] 1
            }
        }
    }
    foreach layer $target_supply_layers {
        if {![dict exists $strap_layers $layer]} {
            set supply_ok 0
        }
    }
}
verdict $supply_ok "supply pins on $supply_pin_layer and straps on [join $target_supply_layers { and }]"

# Signal wires, once routed
set high_wires 0
set file [open $::env(CHECK_DEF)]
set in_nets 0
while {[gets $file line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1 }
    if {[regexp {^END NETS} $line]} { set in_nets 0 }
    if {$in_nets && [regexp {(?:ROUTED|NEW) (\S+)} $line -> layer] &&
        [[ord::get_db_tech] findLayer $layer] ne "NULL" && [level_of $layer] > $target_top_signal_level} {
        incr high_wires
    }
}
close $file
verdict [expr {$high_wires == 0}] "signal wires below M8 ($high_wires above)"

# Scan chains
set twin_masters [dict values $scan_twins]
set scan_flops [lmap inst $cells { expr {[[$inst getMaster] getName] in $twin_masters ? $inst : [continue]} }]
set flop_masters [concat [dict keys $scan_twins] $twin_masters]
set kept_off [lmap inst $cells {
    expr {[string match $scan_exclude_pattern [$inst getName]] && [[$inst getMaster] getName] in $flop_masters ? $inst : [continue]}
}]
set plain [lmap inst $kept_off { expr {[[$inst getMaster] getName] in $twin_masters ? [continue] : $inst} }]
verdict [expr {[llength $kept_off] == $scan_exclude_count && [llength $plain] == $scan_exclude_count}] \
    "[llength $plain] synchronizer flops off the chains"

proc single_path_cell {inst} {
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    expr {[llength $inputs] == 1 && [llength $outputs] == 1}
}

# Whether a net reaches the port forward, or comes from it backward, through buffers or inverters
proc joins_port {net port depth direction} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    if {$depth == 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set forward [expr {$direction eq "forward" && [$iterm isInputSignal]}]
        set backward [expr {$direction eq "backward" && [$iterm isOutputSignal]}]
        if {($forward || $backward) && [single_path_cell $inst]} {
            foreach other [$inst getITerms] {
                if {$other eq $iterm || [$other getNet] eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
                if {[joins_port [$other getNet] $port [expr {$depth - 1}] $direction]} {
                    return 1
                }
            }
        }
    }
    return 0
}

set lengths {}
set on_chains {}
set broken {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set term [$block findBTerm $scan_in_port\[$chain\]]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        lappend broken "$chain has no input"
        continue
    }
    set net [$term getNet]
    set length 0
    set last ""
    while 1 {
        set next [lmap iterm [$net getITerms] {
            expr {[[$iterm getMTerm] getName] eq $scan_data_pin && [[[$iterm getInst] getMaster] getName] in $twin_masters
                ? [$iterm getInst] : [continue]}
        }]
        if {[llength $next] != 1} break
        set last [lindex $next 0]
        if {[dict exists $on_chains $last]} {
            lappend broken "$chain loops"
            break
        }
        dict set on_chains $last $chain
        incr length
        set net [[$last findITerm $scan_output_pin] getNet]
        if {$net eq "NULL"} break
    }
    if {$net eq "NULL" || ![joins_port $net $scan_out_port\[$chain\] 3 forward]} {
        lappend broken "$chain ends after $length flops away from $scan_out_port\[$chain\]"
    }
    if {$last ne "" && [string match $scan_exclude_pattern [$last getName]]} {
        lappend broken "$chain ends on a synchronizer"
    }
    lappend lengths $length
}
verdict [expr {[llength $broken] == 0}] "$target_chains chains from $scan_in_port to $scan_out_port [lrange $broken 0 4]"
verdict [expr {[dict size $on_chains] == [llength $scan_flops]}] \
    "[dict size $on_chains] of [llength $scan_flops] scan flops on the chains"
if {[llength $lengths] > 0} {
    verdict [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] \
        "chain lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
}

# Scan enable tree
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set unbuffered 0
set stray 0
set widest 0
foreach inst $scan_flops {
    set net [[$inst findITerm $scan_enable_pin] getNet]
    if {$net eq "NULL" || ![joins_port $net $scan_enable_port 8 backward]} {
        incr stray
        continue
    }
    if {$net eq $enable_net} {
        incr unbuffered
    }
    set widest [expr {max($widest, [llength [$net getITerms]])}]
}
verdict [expr {$stray == 0}] "every SE pin reaches $scan_enable_port ($stray do not)"
verdict [expr {$unbuffered == 0 && $widest <= $largest_enable_fanout}] \
    "scan enable buffer tree, $unbuffered SE pins on the port net, widest leaf net $widest pins"

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
