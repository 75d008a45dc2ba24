# Spare-cell groups of a placed or routed database, held to the flow's settings and to the spares placed

source [file join [file dirname [info script]] .. flow settings.tcl]

set failures 0
proc fail {text} {
    puts "FAIL spares: $text"
    incr ::failures
}
proc stop {text} {
    fail $text
    exit 1
}

# Settings
if {![info exists place_spare_cells] || !$place_spare_cells} {
    stop "spare cells are off in the settings"
}
foreach name {spare_gates spare_tie_master spare_flop_master spare_distance_limit spare_sparse_units spare_sparse_limit \
        spare_flop_limit} {
    if {![info exists $name]} {
        stop "no setting $name"
    }
}
proc carries_flop {group} {
    dict exists $::reference [format spare_g%02d_flop $group]
}
proc unit_of {name} {
    if {![regexp {^([^.]+)\.} [string map {\\ {}} $name] -> unit]} {
        return top
    }
    expr {[string match g_lane* $unit] ? "g_lane" : $unit}
}

foreach name {SPARES_DB SPARES_REFERENCE} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        stop "no file at $name '[expr {[info exists ::env($name)] ? $::env($name) : {}}]'"
    }
}

# Spares as global placement left them, by name and master
set reference [dict create]
set file [open $::env(SPARES_REFERENCE)]
while {[gets $file line] >= 0} {
    if {[llength $line] != 2} {
        stop "unreadable line in $::env(SPARES_REFERENCE): $line"
    }
    dict set reference {*}$line
}
close $file
set placed_groups [lsort -integer -unique [lmap name [dict keys $reference] {
    expr {[regexp {^spare_g([0-9]{2})_} $name -> index] ? [scan $index %d] : [continue]}
}]]
if {[llength $placed_groups] == 0} {
    stop "no spare group in $::env(SPARES_REFERENCE)"
}
set group_count [llength $placed_groups]

read_db $::env(SPARES_DB)
foreach lib $slow_libs {
    read_liberty $lib
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
    format %.2f [expr {$value / double($::dbu)}]
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc liberty_cell {inst} {
    set cells [get_lib_cells -quiet */[[$inst getMaster] getName]]
    expr {[llength $cells] > 0 ? [lindex $cells 0] : ""}
}

proc is_buffer {inst} {
    set cell [liberty_cell $inst]
    expr {$cell ne "" && [$cell is_buffer]}
}

proc is_inverter {inst} {
    set cell [liberty_cell $inst]
    expr {$cell ne "" && [$cell is_inverter]}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc has_port {net pattern} {
    foreach bterm [$net getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            return [$bterm getName]
        }
    }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Groups by name
set groups [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {[regexp {^spare_g([0-9]{2})_([a-z0-9]+)$} $name -> index kind]} {
        dict set groups [scan $index %d] $kind $inst
    } else {
        fail "$name is named as a spare but fits no group"
    }
}
if {[dict size $groups] == 0} {
    stop "no spare cell in $::env(SPARES_DB)"
}

# Groups against those placed
# The groups' number follows from the distance rule at global placement, so the groups placed there,
# numbered from 00 without a gap, are the reference.
if {[lindex $placed_groups 0] != 0 || [lindex $placed_groups end] != $group_count - 1} {
    fail "global placement numbered $group_count groups from [lindex $placed_groups 0] to [lindex $placed_groups end]"
}
if {[dict size $groups] != $group_count} {
    fail "[dict size $groups] groups, global placement placed $group_count"
}
for {set group 0} {$group < $group_count} {incr group} {
    if {![dict exists $groups $group]} {
        fail "group [format %02d $group] missing"
    }
}
dict for {name master} $reference {
    set inst [$block findInst $name]
    if {[regexp {^spare_g([0-9]{2})_} $name -> index] && ![dict exists $groups [scan $index %d]]} continue
    if {$inst eq "NULL"} {
        fail "$name, placed at global placement, is gone"
    } elseif {[[$inst getMaster] getName] ne $master} {
        fail "$name is [[$inst getMaster] getName], placed as $master"
    }
}
dict for {group cells} $groups {
    dict for {kind inst} $cells {
        if {![dict exists $reference [$inst getName]]} {
            fail "[$inst getName] was not placed at global placement"
        }
    }
}

# Mix of each group
set gate_masters [dict create {*}$spare_gates]
set wanted [dict merge $gate_masters [dict create tie $spare_tie_master]]
set by_kind [dict create]
dict for {group cells} $groups {
    set prefix spare_g[format %02d $group]
    if {$group >= $group_count} {
        fail "group $prefix beyond the $group_count groups placed at global placement"
    }
    set mix $wanted
    if {[carries_flop $group]} {
        dict set mix flop $spare_flop_master
    }
    dict for {kind master} $mix {
        if {![dict exists $cells $kind]} {
            fail "${prefix}_$kind missing"
        } elseif {[[[dict get $cells $kind] getMaster] getName] ne $master} {
            fail "${prefix}_$kind is [[[dict get $cells $kind] getMaster] getName], the settings give $master"
        }
    }
    dict for {kind inst} $cells {
        if {![dict exists $mix $kind]} {
            fail "[$inst getName] is no kind of group $prefix"
        }
        dict incr by_kind $kind
    }
}

# Gates and tie
dict for {group cells} $groups {
    set prefix spare_g[format %02d $group]
    set tie_net [$block findNet ${prefix}_tie_lo]
    if {$tie_net eq "NULL"} {
        fail "${prefix}_tie_lo missing"
    } else {
        if {![$tie_net isDoNotTouch]} {
            fail "${prefix}_tie_lo is not dont_touch"
        }
        set drivers [lmap iterm [$tie_net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
        if {[llength $drivers] != 1 || ![dict exists $cells tie] || [lindex $drivers 0] ne [dict get $cells tie]} {
            fail "${prefix}_tie_lo is driven by [lmap inst $drivers { $inst getName }], not ${prefix}_tie alone"
        }
        foreach iterm [$tie_net getITerms] {
            set inst [$iterm getInst]
            if {![string match ${prefix}_* [$inst getName]]} {
                fail "${prefix}_tie_lo reaches [$inst getName]/[[$iterm getMTerm] getName] outside the group"
            }
        }
        foreach bterm [$tie_net getBTerms] {
            fail "${prefix}_tie_lo reaches port [$bterm getName]"
        }
    }
    dict for {kind inst} $cells {
        if {$kind eq "flop"} continue
        if {![$inst isDoNotTouch]} {
            fail "[$inst getName] is not dont_touch"
        }
        if {$kind eq "tie"} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin [$inst getName]/[[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                if {$net eq "NULL"} {
                    fail "$pin is open"
                } elseif {$net ne $tie_net} {
                    fail "$pin is on [$net getName], not ${prefix}_tie_lo"
                }
            } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
                set loads [lmap other [$net getITerms] { expr {$other eq $iterm ? [continue] : $other} }]
                if {[llength $loads] > 0 || [llength [$net getBTerms]] > 0} {
                    fail "$pin drives [$net getName] with [llength $loads] other pins and [llength [$net getBTerms]] ports on it"
                }
            }
        }
    }
}

# Scan chains from their input ports
# A chain may pass through buffers, those of the input port and of repair among them. Repair also
# buffers with pairs of inverters, so inverters count as buffers on a chain.
proc is_repeater {inst} {
    expr {[is_buffer $inst] || [is_inverter $inst]}
}

set twin_masters [dict values $scan_twins]
proc chain_loads {net depth} {
    set ends {}
    foreach bterm [$net getBTerms] {
        if {[string match $::scan_out_port\\\[* [$bterm getName]]} {
            lappend ends [list port [$bterm getName]]
        } elseif {![string match $::scan_in_port\\\[* [$bterm getName]]} {
            lappend ends [list other [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq $::scan_data_pin && [[$inst getMaster] getName] in $::twin_masters} {
            lappend ends [list flop $inst]
        } elseif {$depth > 0 && [is_repeater $inst] && [output_net $inst] ne "NULL"} {
            lappend ends {*}[chain_loads [output_net $inst] [expr {$depth - 1}]]
        } else {
            lappend ends [list other [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $ends
}

set on_chains [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm $scan_in_port\[$chain\]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "$scan_in_port\[$chain\] is missing or open"
        continue
    }
    set net [$port getNet]
    while {$net ne "NULL"} {
        set next [lmap end [chain_loads $net 8] { expr {[lindex $end 0] eq "flop" ? [lindex $end 1] : [continue]} }]
        if {[llength $next] != 1 || [dict exists $on_chains [lindex $next 0]]} break
        dict set on_chains [lindex $next 0] $chain
        set net [[[lindex $next 0] findITerm $scan_output_pin] getNet]
    }
}

# Flops
proc trace_back {net port allowed depth} {
    for {set level 0} {$level <= $depth} {incr level} {
        if {[has_port $net $port] ne ""} {
            return ""
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return "[$net getName] has no driver"
        }
        set inst [$driver getInst]
        set type [[$inst getMaster] getType]
        if {[string match CORE_TIE* $type]} {
            return "[$net getName] is tied by [$inst getName]"
        }
        if {!([is_buffer $inst] || ("inverter" in $allowed && [is_inverter $inst]))} {
            return "[$net getName] is driven by [$inst getName] ([[$inst getMaster] getName])"
        }
        set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        set net [[lindex $inputs 0] getNet]
        if {$net eq "NULL"} {
            return "[$inst getName] has an open input"
        }
    }
    return "[$net getName] is more than $depth cells from $port"
}

# What drives a scan input through buffers or inverters: a scan flop's output or a scan input port
proc scan_source {net} {
    for {set level 0} {$level < 8} {incr level} {
        set port [has_port $net $::scan_in_port\\\[*]
        if {$port ne ""} {
            return $port
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$driver getMTerm] getName] eq $::scan_output_pin && [[$inst getMaster] getName] in $::twin_masters} {
            return [$inst getName]
        }
        set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {![is_repeater $inst] || [[lindex $inputs 0] getNet] eq "NULL"} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

set flop_count 0
dict for {group cells} $groups {
    if {![dict exists $cells flop]} continue
    set prefix spare_g[format %02d $group]
    set inst [dict get $cells flop]
    set name [$inst getName]
    incr flop_count
    set tie_net [$block findNet ${prefix}_tie_lo]

    set clock ""
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail "$name/$pin is open"
            continue
        }
        if {[$iterm getSigType] eq "CLOCK"} {
            set clock $pin
            set fault [trace_back $net $clock_port {buffer inverter} 64]
            if {$fault ne ""} {
                fail "$name/$pin does not reach $clock_port through clock buffers and inverters: $fault"
            }
        } elseif {$pin eq $scan_enable_pin} {
            set fault [trace_back $net $scan_enable_port {buffer} 16]
            if {$fault ne ""} {
                fail "$name/$pin does not reach $scan_enable_port through buffers: $fault"
            }
        } elseif {$pin eq $scan_data_pin} {
            if {[scan_source $net] eq ""} {
                fail "$name/$pin comes from neither a scan flop's $scan_output_pin nor $scan_in_port"
            }
        } elseif {$tie_net eq "NULL" || $net ne $tie_net} {
            fail "$name/$pin is on [$net getName], not ${prefix}_tie_lo"
        }
    }
    if {$clock eq ""} {
        fail "$name has no clock pin"
    }

    set output [$inst findITerm $scan_output_pin]
    set ends [expr {$output eq "NULL" || [$output getNet] eq "NULL" ? {} : [chain_loads [$output getNet] 8]}]
    if {[llength $ends] != 1 || [lindex $ends 0 0] eq "other"} {
        fail "$name/$scan_output_pin reaches [llength $ends] ends, not one chain element: [lrange $ends 0 3]"
    }
    if {![dict exists $on_chains $inst]} {
        fail "$name is on none of the $scan_chains chains from $scan_in_port"
    }
}

# Placement
set halo [ord::microns_to_dbu $macro_halo]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
dict for {group cells} $groups {
    dict for {kind inst} $cells {
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
            fail "[$inst getName] is [$inst getPlacementStatus]"
            continue
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "[$inst getName] leaves the core"
        }
        foreach macro $macros {
            set macro_box [$macro getBBox]
            if {[$box xMin] < [$macro_box xMax] + $halo && [$macro_box xMin] - $halo < [$box xMax] &&
                [$box yMin] < [$macro_box yMax] + $halo && [$macro_box yMin] - $halo < [$box yMax]} {
                fail "[$inst getName] lies on [$macro getName] or its halo"
            }
        }
    }
}

# Distance to the nearest group
# A group's centre is the mean of its cells' centres, and distances are Manhattan, as the settings
# measure them.
set centres [dict create]
dict for {group cells} $groups {
    set points [lmap inst [dict values $cells] { center $inst }]
    dict set centres $group [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]]
}
# The lanes and the argmin tree have a rule of their own, and every other cell one to the nearest flop.
set flop_centres [dict filter $centres script {group centre} { carries_flop $group }]
if {[dict size $flop_centres] == 0} {
    fail "no group carries a flop"
}
proc nearest {centres x y} {
    set nearest Inf
    set nearest_group ""
    dict for {group centre} $centres {
        lassign $centre group_x group_y
        set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set nearest_group $group
        }
    }
    list $nearest $nearest_group
}
foreach rule {group sparse flop} {
    set worst($rule) 0.0
    set worst_cell($rule) ""
    set worst_group($rule) ""
    set beyond($rule) 0
}
set limit(group) [expr {$spare_distance_limit * $dbu}]
set limit(sparse) [expr {$spare_sparse_limit * $dbu}]
set limit(flop) [expr {$spare_flop_limit * $dbu}]
set counted 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]] ||
        [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} continue
    incr counted
    lassign [center $inst] x y
    set sparse [expr {[unit_of [$inst getName]] in $spare_sparse_units}]
    set measures [list [expr {$sparse ? "sparse" : "group"}] [nearest $centres $x $y]]
    if {!$sparse} {
        lappend measures flop [nearest $flop_centres $x $y]
    }
    foreach {rule measure} $measures {
        lassign $measure distance group
        if {$distance > $limit($rule)} {
            incr beyond($rule)
        }
        if {$distance > $worst($rule)} {
            set worst($rule) $distance
            set worst_cell($rule) [$inst getName]
            set worst_group($rule) $group
        }
    }
}
if {$counted == 0} {
    fail "no standard cell to measure"
}
foreach rule {group sparse flop} {
    set worst_text($rule) [format "%s um from %s to group %02d" [microns $worst($rule)] $worst_cell($rule) \
        [expr {$worst_group($rule) eq "" ? 0 : $worst_group($rule)}]]
}
if {$beyond(group) > 0} {
    fail "$beyond(group) cells lie farther than $spare_distance_limit um from every group centre, the worst $worst_text(group)"
}
if {$beyond(sparse) > 0} {
    fail "$beyond(sparse) cells of the lanes and tree lie farther than $spare_sparse_limit um from every group centre,\
the worst $worst_text(sparse)"
}
if {$beyond(flop) > 0} {
    fail "$beyond(flop) cells lie farther than $spare_flop_limit um from every group with a flop, the worst $worst_text(flop)"
}

if {$failures > 0} {
    puts "spares check: $failures failures"
    exit 1
}
set kinds [join [lmap {kind count} [dict remove $by_kind flop] { string cat "$kind $count" }] {, }]
puts "check_spares: [dict size $groups] groups, cells by kind $kinds, $flop_count flops on the chains,\
worst distance $worst_text(group) (limit $spare_distance_limit um), lanes and tree $worst_text(sparse)\
(limit $spare_sparse_limit um), to a flop $worst_text(flop) (limit $spare_flop_limit um)"
