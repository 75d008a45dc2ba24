# Worst setup slack of each pipeline stage of kvc at SS (doc/plan.rst, Pipeline stages), on a
# placed or routed database under a given functional SDC

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]

proc stop {message} {
    puts "stage_slacks: FAIL: $message"
    exit 1
}
foreach name {STAGES_DB STAGES_SDC STAGES_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
foreach name {STAGES_DB STAGES_SDC} {
    if {![file isfile $::env($name)]} {
        stop "$name does not name a file: $::env($name)"
    }
}

read_db $::env(STAGES_DB)
run_hook stage_slacks
foreach lib $slow_libs {
    read_liberty $lib
}

# Propagated clocks once the tree is built, ideal ones before it
set routed [expr {[info exists ::env(STAGES_SPEF)] && $::env(STAGES_SPEF) ne ""}]
set ::clock_tree_built [expr {[info exists ::env(STAGES_PROPAGATED)] && $::env(STAGES_PROPAGATED)}]
read_sdc $::env(STAGES_SDC)
if {$routed} {
    read_spef $::env(STAGES_SPEF)
} else {
    source $rc_script
    estimate_parasitics -placement
}

# Endpoints by stage
proc data_pins {pattern} {
    set pins {}
    foreach cell [all_registers -cells] {
        if {[string match $pattern [get_full_name $cell]]} {
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                if {[get_property $pin lib_pin_name] eq "D"} {
                    lappend pins $pin
                }
            }
        }
    }
    return $pins
}
proc macro_input_pins {master} {
    set pins {}
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell ref_name] eq $master} {
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                if {[get_property $pin lib_pin_name] ne $::macro_clock_pin} {
                    lappend pins $pin
                }
            }
        }
    }
    return $pins
}
proc gate_enable_pins {} {
    set pins {}
    foreach cell [get_cells -hierarchical *] {
        if {[string match ICG* [get_property $cell ref_name]]} {
            lappend pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
        }
    }
    return $pins
}
proc macro_cells {master} {
    lmap cell [get_cells -hierarchical *] {
        expr {[get_property $cell ref_name] eq $master ? $cell : [continue]}
    }
}

# Each row: edge, stage, -from list or {}, -to list
# A port's paths can end on a clock gate's enable as well as on a register, and all_registers
# leaves the gates out.
set register_ends [concat [all_registers -data_pins] [gate_enable_pins]]
set west_ports [get_ports {in_valid in_data[*] in_tag[*]}]
set east_ports [get_ports {out_valid out_data[*] out_addr[*] irq_ring_low}]
set stages [list \
    [list 0 "west inputs to their first registers and gates" $west_ports $register_ends] \
    [list 1 "to the parser, key register and sequencer" [all_registers -cells] \
        [concat [data_pins u_input_parser.*] [data_pins u_key_register.*] [data_pins u_sequencer.*]]] \
    [list 2 "to the codebook macros" {} [macro_input_pins $codebook_master]] \
    [list 3 "codebook read data to the centroid registers" [macro_cells $codebook_master] \
        [data_pins g_lane*.u_lane.centroid*]] \
    [list 4 "lane difference (magnitude registers)" {} [data_pins g_lane*.u_lane.magnitude*]] \
    [list 5 "lane square (square registers)" {} [data_pins g_lane*.u_lane.square*]] \
    [list 6 "lane sum of four (distance registers)" {} [data_pins g_lane*.u_lane.distance*]] \
    [list 7 "lanes to the tree inputs" {} [data_pins u_argmin_tree.distance*]] \
    [list 8 "argmin tree, 16 to 4" {} [concat [data_pins u_argmin_tree.quad_*]]] \
    [list 9 "argmin tree, 4 to 1" {} [concat [data_pins u_argmin_tree.min_*]]] \
    [list 10 "running minimum" {} [data_pins u_running_min.*]] \
    [list - "value quantizer" {} [data_pins u_value_quantizer.*]] \
    [list - "page manager registers" {} [data_pins u_page_manager.*]] \
    [list - "to the table macros" {} [macro_input_pins $table_master]] \
    [list - "table read data" [macro_cells $table_master] $register_ends] \
    [list - "output packer registers" {} [data_pins u_output_packer.*]] \
    [list 267 "east outputs and irq_ring_low" {} $east_ports] \
    [list - "in_ready" {} [get_ports in_ready]] \
    [list - "out_ready to its registers and gates" [get_ports out_ready] $register_ends] \
]

set report [open $::env(STAGES_REPORT) w]
set layout "%-5s  %-46s  %6s  %10s  %s"
puts $report [format $layout edge stage ends "slack (ps)" "worst path"]
set failed 0
foreach row $stages {
    lassign $row edge name from to
    if {[llength $to] == 0} {
        puts "stage_slacks: no endpoints for '$name'"
        incr failed
        continue
    }
    set arguments [list -to $to -path_delay max]
    if {[llength $from] > 0} {
        lappend arguments -from $from
    }
    set path [lindex [find_timing_paths {*}$arguments] 0]
    if {$path eq ""} {
        puts "stage_slacks: no timed path for '$name'"
        incr failed
        continue
    }
    puts $report [format $layout $edge $name [llength $to] [format %+.1f [get_property $path slack]] \
        "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"]
}
puts $report ""
puts $report "worst setup slack [format %+.1f [worst_slack -max]] ps, [expr {$routed ? {extracted} : {placement estimates}}], clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"
close $report
if {$failed} {
    stop "$failed stages have no path"
}
puts "stage_slacks: wrote $::env(STAGES_REPORT)"
