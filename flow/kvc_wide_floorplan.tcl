# Floorplan of kvc_wide: kvc_compact's outline, rows, table macros and pins, with two codebook macros

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set stage_dir $::env(FLOW_BUILD)/floorplan
file mkdir $stage_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $::env(FLOW_NETLIST)
link_design $design
run_hook floorplan

# Cell area after scan insertion
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_twins [$master getName]] && ![string match $scan_exclude_pattern [$inst getName]]} {
        set twin_master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
        set scan_growth [expr {$scan_growth + ([$twin_master getWidth] - [$master getWidth]) * [$master getHeight] / 1e6}]
    }
}
set core_target [expr {($cell_area + $scan_growth + $macro_area) / $core_utilization}]
puts [format "cells %.1f um2, scan adds %.1f um2, macros %.1f um2, core target %.1f um2" \
    $cell_area $scan_growth $macro_area $core_target]

# Outline
# The die keeps the aspect exactly, so its width steps by two sites and the core
# takes whole rows and sites inside the margin.
# A grade that drops into another's place takes that grade's die width instead.
set die_step [expr {2 * $site_width}]
if {[info exists fixed_die_width]} {
    set die_width $fixed_die_width
} else {
    set die_width [expr {(5 * $core_margin + sqrt($core_margin ** 2 + 6 * $core_target)) / 3}]
    set die_width [expr {round($die_width / $die_step) * $die_step}]
}
set die_height [expr {$die_width * $die_aspect}]
set core_width [expr {floor(($die_width - 2 * $core_margin) / $site_width + 1e-6) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $core_margin) / $row_height + 1e-6) * $row_height}]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $track_script
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%%" $die_width $die_height \
    $core_width $core_height [expr {100 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]

# Codebook row along the north edge
# The two macros stand in the corners and face each other across one channel for the lanes: the MY
# macro has its pins on the east side.
set codebooks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $codebook_master && [regexp $codebook_pattern [$inst getName] -> index]} {
        dict set codebooks $index $inst
    }
}
if {[lsort -integer [dict keys $codebooks]] ne {0 1}} {
    error "expected codebook macros 0 and 1, found [dict keys $codebooks]"
}
set codebook_master_db [[dict get $codebooks 0] getMaster]
set codebook_width [expr {[$codebook_master_db getWidth] / 1e3}]
set codebook_height [expr {[$codebook_master_db getHeight] / 1e3}]
set lane_channel [expr {floor(($core_width - 2 * $codebook_width) * 1000) / 1000}]

# The macros' pins lie on M4 tracks only if the row's y is a whole number of M4 pitches,
# else the router finds no access point on them (DRT-0073).
set m4_pitch [expr {[[[[ord::get_db] getTech] findLayer M4] getPitch] / 1e3}]
set codebook_y [expr {round(floor(($core_uy - $codebook_height) / $m4_pitch + 1e-6) * $m4_pitch * 1000) / 1000.0}]
place_macro -macro_name [[dict get $codebooks 0] getName] -orientation MY -location [list $core_lx $codebook_y] -exact
place_macro -macro_name [[dict get $codebooks 1] getName] -orientation R0 \
    -location [list [expr {$core_ux - $codebook_width}] $codebook_y] -exact
puts [format "codebook row at y %.3f, lane channel %.3f um" $codebook_y $lane_channel]

# Table macros along the south edge
# They face each other across a channel for the page manager and stay off the east
# edge, whose M4 tracks carry the out_ pins.
set table_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $table_master} {
        lappend table_names [$inst getName]
    }
}
set tables {}
foreach pattern $table_patterns {
    set found [lsearch -all -inline -glob $table_names $pattern]
    if {[llength $found] != 1} {
        error "expected one $table_master matching $pattern, found [llength $found]"
    }
    lappend tables [lindex $found 0]
}
set table_master_db [[ord::get_db] findMaster $table_master]
set table_width [expr {[$table_master_db getWidth] / 1e3}]
# Rows are cut at whole sites outside each halo, so each gap gets a site more on every macro side.
set table_channel [expr {(ceil(($macro_min_row + 2 * $macro_halo) / $site_width) + 2) * $site_width}]
set table_east_gap [expr {(ceil(($macro_min_row + $macro_halo + $table_width) / $site_width) + 1) * $site_width}]
set table_east_x [expr {$core_ux - $table_east_gap}]
set table_west_x [expr {$table_east_x - $table_width - $table_channel}]
set table_east_gap [expr {$table_east_gap - $table_width}]
place_macro -macro_name [lindex $tables 0] -orientation MY -location [list $table_west_x $core_ly] -exact
place_macro -macro_name [lindex $tables 1] -orientation R0 -location [list $table_east_x $core_ly] -exact
puts [format "table macros at x %.3f and %.3f, channel %.3f um, east gap %.3f um" \
    $table_west_x $table_east_x $table_channel $table_east_gap]

# Macro legality
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
check_macros

# Pins
proc ports_of {base} {
    set found [get_ports -quiet $base]
    if {[llength $found] == 0} {
        set found [get_ports -quiet $base\[*\]]
    }
    if {[llength $found] == 0} {
        error "no port $base"
    }
    set names [lmap port $found { get_full_name $port }]
    lsort -command {apply {{a b} {
        regexp {\[([0-9]+)\]} $a -> bit_a
        regexp {\[([0-9]+)\]} $b -> bit_b
        expr {$bit_a - $bit_b}
    }}} $names
}

proc place_edge_pins {names edge low high layers} {
    global die_width
    set count [llength $names]
    set step [expr {($high - $low) / $count}]
    for {set index 0} {$index < $count} {incr index} {
        set name [lindex $names $index]
        set along [expr {$low + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            west { set location [list 0 $along] }
            east { set location [list $die_width $along] }
            south { set location [list $along 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    }
    return $step
}

# The west and east spans run to the middle of the edge, or, in a grade whose codebook row reaches
# below the middle, to the lower edge of the row's halo, since those macros obstruct M4 beside them.
set pin_span_end [expr {$die_height / 2}]
if {[info exists pins_below_codebook_halo] && $pins_below_codebook_halo} {
    set pin_span_end [expr {min($pin_span_end, $codebook_y - $macro_halo)}]
}
set west_names [concat {*}[lmap base $pins_west { ports_of $base }]]
set step [place_edge_pins $west_names west $pin_corner_margin $pin_span_end $pin_layers_west_east]
puts [format "west edge: %d pins at %.3f um" [llength $west_names] $step]

set east_names [concat {*}[lmap base $pins_east { ports_of $base }]]
set step [place_edge_pins $east_names east $pin_corner_margin $pin_span_end $pin_layers_west_east]
puts [format "east edge: %d pins at %.3f um" [llength $east_names] $step]

# South pins run from the west corner to the first table macro, with the chain ports
# in pairs on either side of clk, rst_n and scan_en.
set chain_names [concat {*}[lmap scan_in [ports_of $scan_in_port] scan_out [ports_of $scan_out_port] {
    list $scan_in $scan_out
}]]
set half [expr {[llength $chain_names] / 2}]
set south_names [concat [lrange $chain_names 0 $half-1] $pins_south_middle [lrange $chain_names $half end]]
set south_end [expr {$table_west_x - $macro_halo}]
set step [place_edge_pins $south_names south $pin_corner_margin $south_end $pin_layers_south]
puts [format "south edge: %d pins at %.3f um" [llength $south_names] $step]

set placed [concat $west_names $east_names $south_names]
foreach port [get_ports *] {
    if {[get_full_name $port] ni $placed} {
        error "port [get_full_name $port] has no place on an edge"
    }
}

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
