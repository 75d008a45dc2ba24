# Hold-repair cells of a layout, counted by one rule and split by the kind of end they protect.
#
# Rule: a hold-repair cell is an instance whose name starts with "hold", the name that timing repair
# gives every buffer it inserts for hold. Its ends are the pins that its output reaches through
# other hold-repair cells. Each pin is one of these kinds:
#   SI    scan input of a scan flop
#   SE    scan enable of a scan flop
#   D     data input of a flop or latch
#   SRAM  an input of a macro (write data, address, enables)
#   port  an output port
#   other any other cell input
# A cell takes the kind of its ends when they are all of one kind, "mixed" when they are of
# several and "none" when it drives nothing, so the
# cells by kind add up to the count. The pins driven by the last cell of each chain are counted
# apart, with the cells that drive another hold-repair cell.

namespace eval hold_census {
    variable kinds {SI SE D SRAM port other mixed none}
    variable flop_patterns {DFF* SDF* DHL* DLL*}
}

proc hold_census::is_hold_cell {inst} {
    string match hold* [$inst getName]
}

proc hold_census::pin_kind {iterm} {
    variable flop_patterns
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return SRAM
    }
    set pin [[$iterm getMTerm] getName]
    foreach pattern $flop_patterns {
        if {[string match $pattern [$master getName]]} {
            switch -- $pin {
                SI { return SI }
                SE { return SE }
                D { return D }
            }
        }
    }
    return other
}

# Input pins and output ports on the output net of a cell
proc hold_census::loads {inst} {
    set result {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lappend result [list iterm $load]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend result [list port $bterm]
            }
        }
    }
    return $result
}

# Kinds of the ends behind a cell, through other hold-repair cells
proc hold_census::end_kinds {inst} {
    variable end_cache
    set name [$inst getName]
    if {[info exists end_cache($name)]} {
        return $end_cache($name)
    }
    set end_cache($name) {}
    set kinds {}
    foreach load [loads $inst] {
        lassign $load type object
        if {$type eq "port"} {
            lappend kinds port
        } elseif {[is_hold_cell [$object getInst]]} {
            lappend kinds {*}[end_kinds [$object getInst]]
        } else {
            lappend kinds [pin_kind $object]
        }
    }
    set end_cache($name) [lsort -unique $kinds]
    return $end_cache($name)
}

# Census of the loaded block: a dict with
#   cells        hold-repair cells
#   kind_of      each cell's kind of end, by name
#   masters      cells by master
#   by_kind      cells by kind of end (adds up to cells)
#   chain_pins   pins driven by the last cell of a chain, by kind
#   into_hold    cells that drive another hold-repair cell
proc hold_census::count {block} {
    variable kinds
    variable end_cache
    array unset end_cache
    set result [dict create cells 0 kind_of {} masters {} into_hold 0]
    foreach kind $kinds {
        dict set result by_kind $kind 0
        dict set result chain_pins $kind 0
    }
    foreach inst [$block getInsts] {
        if {![is_hold_cell $inst]} {
            continue
        }
        dict incr result cells
        dict update result masters masters {
            dict incr masters [[$inst getMaster] getName]
        }
        set ends [end_kinds $inst]
        set kind [expr {[llength $ends] == 1 ? [lindex $ends 0] : [llength $ends] == 0 ? "none" : "mixed"}]
        dict set result kind_of [$inst getName] $kind
        dict update result by_kind by_kind {
            dict incr by_kind $kind
        }
        set drives_hold 0
        foreach load [loads $inst] {
            lassign $load type object
            if {$type eq "iterm" && [is_hold_cell [$object getInst]]} {
                set drives_hold 1
            }
        }
        if {$drives_hold} {
            dict incr result into_hold
        } else {
            foreach load [loads $inst] {
                lassign $load type object
                set pin_kind [expr {$type eq "port" ? "port" : [pin_kind $object]}]
                dict update result chain_pins chain_pins {
                    dict incr chain_pins $pin_kind
                }
            }
        }
    }
    return $result
}

proc hold_census::format_split {counts} {
    join [lmap {kind count} $counts { expr {$count > 0 ? "$kind $count" : [continue]} }] ", "
}
