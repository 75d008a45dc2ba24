# Cones of registers and the record of what an ECO changed, on the database

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc instance_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# Registers, clock gates and macros end a cone
proc is_cone_end {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [string match {DFF*} [$master getName]] ||
                  [string match {SDF*} [$master getName]] || [string match {ICG*} [$master getName]]}]
}

# Combinational cells in the fan-in of the registers' data pins
proc fanin_cells {block registers} {
    set cone [dict create]
    set nets {}
    foreach name $registers {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "register $name is not in the design"
        }
        lappend nets [[$inst findITerm D] getNet]
    }
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            if {[is_cone_end $driver] || [dict exists $cone [$driver getName]]} {
                continue
            }
            dict set cone [$driver getName] 1
            foreach input [$driver getITerms] {
                if {[$input isInputSignal]} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    return $cone
}

# One register's cone as cells, places and nets, to be put back after the patch
proc cone_record {block register} {
    set cells {}
    foreach name [dict keys [fanin_cells $block [list $register]]] {
        set inst [$block findInst $name]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                set net [$iterm getNet]
                if {$net ne "NULL"} {
                    lappend pins [[$iterm getMTerm] getName] [$net getName]
                }
            }
        }
        lappend cells [list $name [[$inst getMaster] getName] {*}[$inst getLocation] $pins]
    }
    set data_net [[[$block findInst $register] findITerm D] getNet]
    return [list $register [$data_net getName] $cells]
}

proc cone_restore {block record} {
    lassign $record register data_net cells
    set db [ord::get_db]
    set restored 0
    foreach cell $cells {
        lassign $cell name master x y pins
        if {[$block findInst $name] ne "NULL"} {
            continue
        }
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        foreach {pin net_name} $pins {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $net_name]
            }
            [$inst findITerm $pin] connect $net
        }
        incr restored
    }
    set net [$block findNet $data_net]
    if {$net eq "NULL"} {
        error "the old data net $data_net of $register is gone"
    }
    set data [[$block findInst $register] findITerm D]
    $data disconnect
    $data connect $net
    puts "cone_restore: $restored cells of the old cone of $register put back"
}

# Added, removed, resized and moved cells, fill aside. Under strict, an added cell must lie in
# the changed registers' cones after the patch, and a removed one in their cones before it.
proc report_changes {block start start_cone registers path {strict 1}} {
    set end_cone [fanin_cells $block $registers]
    set fill $::fill_cells
    set added {}
    set removed {}
    set resized {}
    set moved {}
    set outside {}
    set present [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {$master in $fill} {
            continue
        }
        dict set present $name 1
        if {![dict exists $start $name]} {
            lappend added "$name $master"
            if {![dict exists $end_cone $name]} {
                lappend outside "added $name"
            }
            continue
        }
        lassign [dict get $start $name] start_master x y orient
        if {$start_master ne $master} {
            lappend resized "$name $start_master $master"
        }
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            lappend moved $name
        }
    }
    dict for {name record} $start {
        if {![dict exists $present $name] && [lindex $record 0] ni $fill} {
            lappend removed "$name [lindex $record 0]"
            if {![dict exists $start_cone $name]} {
                lappend outside "removed $name"
            }
        }
    }
    set report [open $path w]
    puts $report [format "added %d, removed %d, resized %d, moved %d, outside the cones of %d registers %d" \
        [llength $added] [llength $removed] [llength $resized] [llength $moved] [llength $registers] [llength $outside]]
    foreach {kind lines} [list added $added removed $removed resized $resized moved $moved outside $outside] {
        foreach line $lines {
            puts $report "$kind $line"
        }
    }
    close $report
    puts [lindex [split [read_file $path] \n] 0]
    if {$strict && [llength $outside] > 0} {
        error "[llength $outside] changed cells lie outside the cones of the changed registers, listed in $path"
    }
}
