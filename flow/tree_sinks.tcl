# Procedures of the clock-tree stage that fit the scan chains and the macros' clock pins to the
# tree once it is built.

namespace eval tree_sinks {}

# Driver of a clock pin's net: the leaf buffer or clock gate that the pin hangs on
proc tree_sinks::leaf_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [[$other getInst] getName]
        }
    }
    return ""
}

proc tree_sinks::center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The instance whose pin a net drives
proc tree_sinks::driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The scan pin that a chain's scan input reaches, through the buffers that the port buffering put
# in front of it
proc tree_sinks::chain_head {block port data_pin} {
    set net [[$block findBTerm $port] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq $data_pin} {
                return [list $net $iterm]
            }
            lappend loads $iterm
        }
        if {[llength $loads] != 1} {
            break
        }
        set next [lindex $loads 0]
        set output [lmap iterm [[$next getInst] getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
        set net [[lindex $output 0] getNet]
    }
    error "no scan input found behind port $port"
}

# Restitches the chains after the tree is built, so that neighbours on a chain hang on one leaf.
# Scan flops are grouped by the leaf that clocks them; the groups, by their centre from west to
# east, fill the chains in turn (a group that does not fit is split by location), so each chain
# keeps a stripe of the die and its length. Each chain runs north through the western half of its
# groups and back south through the eastern half, as at the first stitch, so that both ends stay
# near its ports on the south edge. Inside a group, flops follow the direction of the leg.
# Writes the chain report and returns the number of neighbours on different leaves.
proc tree_sinks::restitch_chains {chain_count scan_in_port scan_out_port out_buffer_prefix data_pin output_pin report_file} {
    set block [ord::get_db_block]

    # Chain ends as the first stitch left them
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        lassign [chain_head $block $scan_in_port\[$chain\] $data_pin] head_net($chain)
        set buffer [$block findInst $out_buffer_prefix$chain]
        if {$buffer eq "NULL"} {
            error "no scan output buffer $out_buffer_prefix$chain"
        }
        set tail_pin($chain) [$buffer findITerm A]
    }

    # Scan flops: every instance whose scan input is stitched
    set groups [dict create]
    set flop_count 0
    foreach inst [$block getInsts] {
        set iterm [$inst findITerm $data_pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        set leaf [leaf_of [$inst findITerm CLK]]
        if {$leaf eq ""} {
            error "scan flop [$inst getName] hangs on no clock driver"
        }
        dict lappend groups $leaf [list $inst {*}[center $inst]]
        incr flop_count
    }
    if {$flop_count < $chain_count} {
        error "only $flop_count scan flops for $chain_count chains"
    }

    # Groups from west to east by their centre; each group's flops from west to east
    set ordered {}
    dict for {leaf members} $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
        lappend ordered [list $leaf $x [lsort -integer -index 1 $members]]
    }
    set ordered [lsort -integer -index 1 $ordered]

    # Fill the chains in turn; a part of a group is a group of its own in the chain it falls to
    set chain_parts {}
    set chain 0
    set parts {}
    set room [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
    foreach entry $ordered {
        lassign $entry leaf x members
        while {[llength $members] > 0} {
            set taken [lrange $members 0 $room-1]
            set members [lrange $members $room end]
            lappend parts [list $leaf $taken]
            incr room -[llength $taken]
            if {$room == 0} {
                lappend chain_parts $parts
                set parts {}
                incr chain
                set room [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
            }
        }
    }
    if {[llength $chain_parts] != $chain_count || [llength $parts] != 0} {
        error "the groups filled [llength $chain_parts] chains, not $chain_count"
    }

    # Order inside each chain
    set chains {}
    foreach parts $chain_parts {
        set centred [lmap part $parts {
            lassign $part leaf members
            set count [llength $members]
            list $leaf $members [expr {[tcl::mathop::+ {*}[lmap m $members { lindex $m 1 }]] / $count}] \
                [expr {[tcl::mathop::+ {*}[lmap m $members { lindex $m 2 }]] / $count}] $count
        }]
        set centred [lsort -integer -index 2 $centred]
        set total [tcl::mathop::+ {*}[lmap part $centred { lindex $part 4 }]]
        set west {}
        set east {}
        set counted 0
        foreach part $centred {
            if {$counted < $total / 2} {
                lappend west $part
            } else {
                lappend east $part
            }
            incr counted [lindex $part 4]
        }
        set order {}
        foreach part [lsort -integer -index 3 $west] {
            lappend order {*}[lmap m [lsort -integer -index 2 [lindex $part 1]] { lindex $m 0 }]
        }
        foreach part [lsort -integer -decreasing -index 3 $east] {
            lappend order {*}[lmap m [lsort -integer -decreasing -index 2 [lindex $part 1]] { lindex $m 0 }]
        }
        lappend chains $order
    }

    # Stitch anew
    foreach order $chains {
        foreach inst $order {
            [$inst findITerm $data_pin] disconnect
        }
    }
    set mixed 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set previous $head_net($chain)
        set previous_leaf ""
        foreach inst [lindex $chains $chain] {
            [$inst findITerm $data_pin] connect $previous
            set leaf [leaf_of [$inst findITerm CLK]]
            if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
                incr mixed
            }
            set previous_leaf $leaf
            set output [$inst findITerm $output_pin]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$inst getName]_scan]
                $output connect $previous
            }
        }
        # The scan output buffer is kept from repair, and its input changes here alone
        set buffer [$tail_pin($chain) getInst]
        $buffer setDoNotTouch 0
        $tail_pin($chain) disconnect
        $tail_pin($chain) connect $previous
        $buffer setDoNotTouch 1
    }

    set report [open $report_file w]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set members [lindex $chains $chain]
        puts $report [format "%2d %5d %s %s" $chain [llength $members] [[lindex $members 0] getName] \
            [[lindex $members end] getName]]
    }
    close $report
    return $mixed
}

# Gives each macro's clock pin a buffer of its own, hung higher up the macro's branch of the tree:
# on the nearest net from which the macro's clock arrives at least $advance before the mean arrival
# at the registers' clock pins, so that the macros' inputs, whose hold time is long, need less
# delay. The buffer stands beside the branch's buffer that it parallels, and drives the wire to the
# macro. Arrivals are the timer's latest (the slow corner). Returns a line for each macro.
proc tree_sinks::hang_macro_clocks {clock_pin buffer_master advance} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    if {$master eq "NULL"} {
        error "no master $buffer_master"
    }
    set sum 0.0
    set count 0
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
            continue
        }
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
        incr count
    }
    if {$count == 0} {
        error "no register clock pins"
    }
    set mean [expr {$sum / $count}]
    set target [expr {$mean - $advance}]
    set lines [list [format "registers: mean clock arrival %.1f ps over %d pins; macros aim at %.1f ps or earlier" \
        $mean $count $target]]
    set index 0
    foreach inst $macros {
        set iterm [$inst findITerm $clock_pin]
        set pin_name [$inst getName]/$clock_pin
        set before [get_property [get_pins $pin_name] arrival_max_rise]

        # Buffers up the branch, nearest first
        set branch {}
        set net [$iterm getNet]
        while {1} {
            set driver [driver_of $net]
            if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                break
            }
            lappend branch [$driver getInst]
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {[llength $branch] == 0} {
            lappend lines "[$inst getName]: no buffer on its branch, left as it is"
            continue
        }

        set buffer [odb::dbInst_create $block $master macro_clock_buffer_$index]
        set output [odb::dbNet_create $block macro_clock_$index]
        $output setSigType CLOCK
        incr index
        $iterm disconnect
        $iterm connect $output
        [$buffer findITerm Y] connect $output
        set input [$buffer findITerm A]
        set level 0
        foreach parallel $branch {
            incr level
            lassign [center $parallel] x y
            $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $buffer setPlacementStatus PLACED
            if {[$input getNet] ne "NULL"} {
                $input disconnect
            }
            $input connect [[$parallel findITerm A] getNet]
            estimate_parasitics -placement
            set arrival [get_property [get_pins $pin_name] arrival_max_rise]
            if {$arrival <= $target} {
                break
            }
        }
        lappend lines [format "%s: %.1f ps before, %.1f ps on a buffer beside %s, %d levels up" \
            [$inst getName] $before $arrival [$parallel getName] $level]
    }
    return $lines
}
