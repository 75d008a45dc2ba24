# Figures of the routed kvc that the sign-off command does not measure, each against its target

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] hold_census.tcl]

set passed 0
set failed 0
set rows {}
proc row {verdict figure value target} {
    lappend ::rows [list $figure $value $target $verdict]
    switch $verdict {
        PASS { incr ::passed }
        FAIL { incr ::failed }
    }
}
proc judge {ok figure value target} {
    row [expr {$ok ? "PASS" : "FAIL"}] $figure $value $target
}
proc stop {message} {
    puts "routed_figures: FAIL: $message"
    exit 1
}

proc input_file {name} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        stop "$name does not name a file"
    }
    return $::env($name)
}
set start_def [input_file FIGURES_START_DEF]
set routed_def [input_file FIGURES_DEF]
set routed_spef [input_file FIGURES_SPEF]
set sdc [input_file FIGURES_SDC]
set bench_log [input_file FIGURES_BENCH_LOG]
if {![info exists ::env(FIGURES_WORK)]} {
    stop "FIGURES_WORK, the folder for the length report, is not set"
}
set work $::env(FIGURES_WORK)
file mkdir $work

set physical_patterns [list $tap_master {*}$fill_cells DECAP*]
proc is_physical {master} {
    foreach pattern $::physical_patterns {
        if {[string match $pattern [$master getName]]} {
            return 1
        }
    }
    return 0
}

# Cells and macros over the core, taps and fill not counted
proc utilization_percent {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![is_physical $master]} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    set core [$block getCoreArea]
    expr {100.0 * $area / ([$core dx] * double([$core dy]))}
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# Utilization at the start
# The scan flops are in and the placer has added nothing yet.
set start_target 46.0
# A grade with a die of its own gives its planned utilization
if {[info exists ::env(FIGURES_TARGET_UTILIZATION)] && $::env(FIGURES_TARGET_UTILIZATION) ne ""} {
    set start_target [expr {100.0 * $::env(FIGURES_TARGET_UTILIZATION)}]
}
set start_tolerance 0.5
read_def $start_def
set start_utilization [utilization_percent [ord::get_db_block]]
judge [expr {abs($start_utilization - $start_target) <= $start_tolerance}] "utilization at the start" \
    [format "%.2f%%" $start_utilization] "$start_target% within $start_tolerance points"
odb::dbChip_destroy [[ord::get_db] getChip]

# Routed design at SS
read_def $routed_def
set block [ord::get_db_block]
foreach lib $slow_libs {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $sdc
read_spef $routed_spef

set routed_utilization [utilization_percent $block]
row RECORDED "utilization routed" [format "%.2f%%" $routed_utilization] \
    [format "%+.2f points over the start" [expr {$routed_utilization - $start_utilization}]]

# Standard-cell density of the rows, taps and fill not counted
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![is_physical $master]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
if {$row_area == 0} {
    stop "no rows in $routed_def"
}
row RECORDED "row density routed" [format "%.2f%%" [expr {100.0 * $cell_area / $row_area}]] \
    [format "%.1f um2 of cells in %.1f um2 of rows" [expr {$cell_area / 1e6}] [expr {$row_area / 1e6}]]

# SLVT share
set max_slvt_percent 35.0
set cells 0
set slvt 0
set lvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    } elseif {[string match *_L [$master getName]]} {
        incr lvt
    }
}
if {$cells == 0} {
    stop "no standard cells in $routed_def"
}
set slvt_percent [expr {100.0 * $slvt / $cells}]
judge [expr {$slvt_percent <= $max_slvt_percent}] "SLVT share" \
    [format "%.1f%% (%d of %d cells)" $slvt_percent $slvt $cells] "at most $max_slvt_percent%"
row RECORDED "LVT share" [format "%.1f%% (%d of %d cells)" [expr {100.0 * $lvt / $cells}] $lvt $cells] "no limit"

# Hold-repair cells, by the rule of scripts/hold_census.tcl. Release 1.0 had 4,763, and this
# release aims at a quarter of them at most. A grade may hold itself to fewer.
set max_hold_cells 1190
if {[info exists ::env(FIGURES_MAX_HOLD_CELLS)] && $::env(FIGURES_MAX_HOLD_CELLS) ne ""} {
    set max_hold_cells $::env(FIGURES_MAX_HOLD_CELLS)
}
set census [hold_census::count $block]
judge [expr {[dict get $census cells] <= $max_hold_cells}] "hold-repair cells" [dict get $census cells] \
    "at most $max_hold_cells"
row RECORDED "hold-repair cells by kind of end" [hold_census::format_split [dict get $census by_kind]] \
    "[dict get $census into_hold] of them drive another"
row RECORDED "hold-repair cells by master" [hold_census::format_split [dict get $census masters]] ""

# Lane to tree paths
set lane_register_pattern {g_lane*.u_lane.*}
set tree_register_pattern {u_argmin_tree.*}
set lane_registers {}
set tree_registers {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[string match $lane_register_pattern $name]} {
        lappend lane_registers $cell
    } elseif {[string match $tree_register_pattern $name]} {
        lappend tree_registers $cell
    }
}
puts "lane registers '$lane_register_pattern': [llength $lane_registers]"
puts "tree registers '$tree_register_pattern': [llength $tree_registers]"
if {[llength $lane_registers] == 0 || [llength $tree_registers] == 0} {
    stop "no lane or no tree registers by those patterns"
}

# Only the D pins count, because the scan chains also run from lane to tree registers.
set tree_data_pins [lmap pin [get_pins -of_objects $tree_registers -filter "direction == input"] {
    expr {[get_property $pin lib_pin_name] eq "D" ? $pin : [continue]}
}]
report_checks -from $lane_registers -to $tree_data_pins -path_delay max -fields {fanout capacitance slew} -digits 1
set worst [lindex [find_timing_paths -from $lane_registers -to $tree_data_pins -path_delay max] 0]
if {$worst eq ""} {
    stop "no timed path from the lanes to the tree"
}
set lane_slack [get_property $worst slack]
judge [expr {$lane_slack >= 0.0}] "lane to tree worst setup slack at SS" [format "%.1f ps" $lane_slack] \
    "at least 0 ps"
row RECORDED "lane to tree worst path" \
    "[get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]" \
    "a register stage with wires alone"

# Other register stages of the lanes and the tree, for comparison
proc data_pins {registers} {
    lmap pin [get_pins -of_objects $registers -filter "direction == input"] {
        expr {[get_property $pin lib_pin_name] eq "D" ? $pin : [continue]}
    }
}
foreach {stage from to} [list "lane to lane" $lane_registers [data_pins $lane_registers] \
                             "tree to tree" $tree_registers $tree_data_pins] {
    set path [lindex [find_timing_paths -from $from -to $to -path_delay max] 0]
    if {$path eq ""} {
        stop "no timed path $stage"
    }
    row RECORDED "$stage worst setup slack at SS" [format "%.1f ps" [get_property $path slack]] \
        "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}

# Nets on those paths, out of the lane registers and through the buffers
set lane_outputs [get_pins -of_objects $lane_registers -filter "direction == output"]
foreach pin [get_fanin -to $tree_data_pins -flat] {
    set backward([get_full_name $pin]) 1
}
set on_paths [lmap pin [get_fanout -from $lane_outputs -flat] {
    expr {[info exists backward([get_full_name $pin])] ? $pin : [continue]}
}]
set nets [lsort -unique [lmap pin $on_paths { get_full_name [get_nets -of_objects $pin] }]]
puts "lane to tree nets: [llength $nets]"
if {[llength $nets] == 0} {
    stop "no net joins the lanes to the tree"
}

# Routed lengths
# The length file escapes brackets in names where the timer does not, so both lose the backslashes.
set length_file $work/lane_to_tree_lengths.csv
suppress_message GRT 240
report_wire_length -net $nets -detailed_route -file $length_file
set channel [open $length_file]
foreach line [split [read $channel] \n] {
    if {[regexp {^drt: (\S+) ([0-9.]+) } $line -> net length]} {
        set net_length([string map {\\ {}} $net]) $length
    }
}
close $channel
set longest_net ""
set longest 0.0
foreach net [lmap net $nets { string map {\\ {}} $net }] {
    if {![info exists net_length($net)]} {
        stop "no routed length for net $net in $length_file"
    }
    if {$net_length($net) > $longest} {
        set longest $net_length($net)
        set longest_net $net
    }
}
row RECORDED "longest lane to tree net" [format "%.1f um (%s)" $longest $longest_net] \
    "[llength $nets] nets, $lane_register_pattern to $tree_register_pattern"

# Whole connections, from each tree input back through its buffers to a lane register
foreach cell $lane_registers {
    set is_lane([get_full_name $cell]) 1
}
set connections 0
set longest_connection 0.0
set longest_end ""
foreach pin $tree_data_pins {
    set end [get_full_name $pin]
    set wire 0.0
    while {1} {
        set net [get_nets -of_objects $pin]
        set name [string map {\\ {}} [get_full_name $net]]
        if {![info exists net_length($name)]} {
            break
        }
        set wire [expr {$wire + $net_length($name)}]
        set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
        if {[info exists is_lane([get_full_name $driver])]} {
            incr connections
            if {$wire > $longest_connection} {
                set longest_connection $wire
                set longest_end $end
            }
            break
        }
        set inputs [get_pins -of_objects $driver -filter "direction == input"]
        if {[llength $inputs] != 1} {
            break
        }
        set pin [lindex $inputs 0]
    }
}
row RECORDED "longest lane to tree connection" [format "%.1f um (to %s)" $longest_connection $longest_end] \
    "$connections connections, 60 to 120 um planned"

# Sustained run of the testbench
set channel [open $bench_log]
set figures [dict create]
foreach line [split [read $channel] \n] {
    if {[regexp {^FIGURE (\S+) (\S+)\s*$} $line -> name value]} {
        dict set figures $name $value
    }
}
close $channel
set missing [lmap name {lanes cycles_per_token_head latency_cycles} {
    expr {[dict exists $figures $name] && [string is integer -strict [dict get $figures $name]] ? [continue] : $name}
}]
if {[llength $missing] > 0} {
    row FAIL "sustained run" "no FIGURE line for $missing" "in $bench_log"
} else {
    set lanes [dict get $figures lanes]
    set pass_cycles [expr {4096 / $lanes}]
    set cycles [dict get $figures cycles_per_token_head]
    set latency [dict get $figures latency_cycles]
    set latency_bound [expr {$pass_cycles + 14}]
    judge [expr {$cycles <= $pass_cycles}] "cycles per token-head, sustained" $cycles \
        "at most 4096 / $lanes = $pass_cycles"
    judge [expr {$latency <= $latency_bound}] "latency, sustained" "$latency cycles" \
        "at most $pass_cycles + 14 = $latency_bound"
}

# Report
set layout "%-38s  %-58s  %-40s  %s"
puts ""
puts [format $layout figure value target verdict]
foreach entry $rows {
    puts [format $layout {*}$entry]
}
puts "routed_figures: $passed passed, $failed failed"
exit [expr {$failed > 0}]
