# Global routes of a saved stage, routed again with the flow's settings, and the gcell capacity they meet

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]

proc stop {message} {
    puts "congestion_map: FAIL: $message"
    exit 1
}

foreach name {FLOW_BUILD FLOW_SDC FLOW_SHIFT_SDC CONGESTION_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set stage [expr {[info exists ::env(CONGESTION_STAGE)] && $::env(CONGESTION_STAGE) ne "" ? $::env(CONGESTION_STAGE) : "global_route"}]
if {![file isfile $::env(FLOW_BUILD)/$stage/$design.odb]} {
    stop "no database $::env(FLOW_BUILD)/$stage/$design.odb"
}
set out_dir $::env(CONGESTION_DIR)
file mkdir $out_dir
set guide_file $out_dir/$stage.guide
set capacity_file $out_dir/$stage.capacity
file delete $guide_file $capacity_file

# Stage and routing settings, as flow/global_route.tcl has them
set ::clock_tree_built 1
read_stage_design $stage {ss ff}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
dict for {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set hold_options {}
run_hook global_route

# Fresh routes of the saved design
global_route -guide_file $guide_file -verbose
if {![file isfile $guide_file] || [file size $guide_file] == 0} {
    stop "the router wrote no guides to $guide_file"
}
# The run's closing check stops on timing without wires, so the routes are estimated too.
estimate_parasitics -global_routing

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    stop "the block has no gcell grid after routing"
}

# Signal layers by routing level, from a range such as M2-M7
lassign [split $signal_layers -] bottom top
if {$top eq ""} {
    set top $bottom
}
set bottom_level [[$tech findLayer $bottom] getRoutingLevel]
set top_level [[$tech findLayer $top] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= $bottom_level && $level <= $top_level} {
        lappend layers $layer
    }
}

# Capacity file
set channel [open $capacity_file w]
puts $channel "stage $stage"
puts $channel "units [$tech getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $channel "gcell_x [$grid getGridX]"
puts $channel "gcell_y [$grid getGridY]"

# Tracks as origin, count and step across the layer's direction
foreach layer $layers {
    set name [$layer getName]
    set tracks [$block findTrackGrid $layer]
    if {$tracks eq "NULL"} {
        stop "layer $name has no tracks"
    }
    set direction [string tolower [$layer getDirection]]
    set patterns {}
    if {$direction eq "horizontal"} {
        for {set index 0} {$index < [$tracks getNumGridPatternsY]} {incr index} {
            lappend patterns {*}[$tracks getGridPatternY $index]
        }
    } else {
        for {set index 0} {$index < [$tracks getNumGridPatternsX]} {incr index} {
            lappend patterns {*}[$tracks getGridPatternX $index]
        }
    }
    set adjustment [expr {[dict exists $route_layer_adjustments $name] ?
        [dict get $route_layer_adjustments $name] : $route_adjustment}]
    puts $channel "layer $name $direction [$layer getPitch] [$layer getWidth] [$layer getSpacing] $adjustment $patterns"
}

# Supply straps, rails and stubs on the signal layers
set layer_names [lmap layer $layers { $layer getName }]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ni $layer_names} {
                continue
            }
            puts $channel "blockage [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
        }
    }
}

# Macro outlines with the layers that their obstructions cover. The map takes a macro's whole
# outline as blocked on those layers, so a macro whose obstructions leave gaps stops the run.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set blocked {}
    foreach shape [$master getObstructions] {
        set name [[$shape getTechLayer] getName]
        if {$name ni $layer_names} {
            continue
        }
        if {[$shape xMin] > 0 || [$shape yMin] > 0 || [$shape xMax] < [$master getWidth] || [$shape yMax] < [$master getHeight]} {
            stop "macro [$inst getName] obstructs only part of its outline on $name"
        }
        lappend blocked $name
    }
    set box [$inst getBBox]
    puts $channel "macro [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [join [lsort -unique $blocked] ,]"
}
close $channel
puts "congestion_map: guides $guide_file, capacity $capacity_file"
