# Revision A1's fix on A0's routed netlist (doc/plan.rst, Revision A1). The ring-low register's
# next state becomes the old one ORed with ring_count == ring_low. The flops have only QN, so the
# count is read as QN (~count) or from the inverter after it (count), the threshold as QN (~low), and
# each comparison gate is chosen so that both kinds give the bit's equality:
# XOR2(count, ~low) = XNOR2(~count, ~low) = (count[k] == low[k]).
# Timing repair put two inverters after the QN of RING_LOW's bits 0 and 1, so their ~low reaches the
# comparator as net862 and net864. The fix reads those, since QN itself stays by the flops, 40 um west.
# Bit 3's ~low (_0814_) goes on the XNOR2's A input. From B its branch pin lay 75 nm above the pin of
# _0816_'s branch on the same M3 track, and the two branches' V3 cuts could not be spaced.

# Gates of the fix: spare instance, then pin and net pairs. Nets named a1_* are new.
set a1_gates {
    spare_g15_xor2  {A u_page_manager._0332_ B _0818_ Y a1_eq7}
    spare_g15_xnor2 {A _0828_ B _0819_ Y a1_eq8}
    spare_g15_nand2 {A a1_eq7 B a1_eq8 Y a1_ne78}
    spare_g22_xor2  {A _2335_ B _0816_ Y a1_eq5}
    spare_g22_xnor2 {A _0826_ B _0817_ Y a1_eq6}
    spare_g22_nand2 {A a1_eq5 B a1_eq6 Y a1_ne56}
    spare_g17_xor2  {A _2325_ B net864 Y a1_eq1}
    spare_g17_xnor2 {A _0820_ B net862 Y a1_eq0}
    spare_g17_nand2 {A a1_eq0 B a1_eq1 Y a1_ne01}
    spare_g11_xor2  {A _0822_ B _0813_ Y a1_ne2}
    spare_g18_xor2  {A _2329_ B _0815_ Y a1_eq4}
    spare_g18_xnor2 {A _0814_ B _0823_ Y a1_eq3}
    spare_g18_nand2 {A a1_eq3 B a1_eq4 Y a1_ne34}
    spare_g18_nor3  {A a1_ne78 B a1_ne56 C a1_ne01 Y a1_eq_high}
    spare_g18_nor2  {A a1_ne2 B a1_ne34 Y a1_eq_low}
    spare_g18_ao21  {A1 a1_eq_high A2 a1_eq_low B u_page_manager._0568_ Y a1_ring_low_next}
}

# The ring-low register, whose D moves from the old next state onto the fix's output
set a1_register {u_page_manager.ring_low_level$_DFF_P_}
set a1_register_pin D
set a1_old_next u_page_manager._0568_
set a1_new_next a1_ring_low_next

# Existing nets that gain a load, and each one's bit
set a1_count_nets {_0820_ 0 _2325_ 1 _0822_ 2 _0823_ 3 _2329_ 4 _2335_ 5 _0826_ 6 u_page_manager._0332_ 7 _0828_ 8}
set a1_threshold_nets {net862 0 net864 1 _0813_ 2 _0814_ 3 _0815_ 4 _0816_ 5 _0817_ 6 _0818_ 7 _0819_ 8}

# Groups whose gates are used, by their tie nets
proc a1_groups {} {
    set groups {}
    foreach {inst pins} $::a1_gates {
        regexp {^(spare_g[0-9]+)_} $inst -> group
        if {$group ni $groups} {
            lappend groups $group
        }
    }
    return $groups
}

# The netlist change on a database. Every name must exist as expected, or the stage stops.
# A1_FAULT makes the wrong layouts of sign-off's fault list: "tie INST PIN" leaves that input on its
# tie net, and "resized INST MASTER" gives that cell another size.
proc a1_apply_fix {block} {
    set fault [expr {[info exists ::env(A1_FAULT)] ? $::env(A1_FAULT) : ""}]
    set changed {}
    foreach group [a1_groups] {
        set tie [$block findNet ${group}_tie_lo]
        if {$tie eq "NULL"} {
            error "no tie net ${group}_tie_lo"
        }
        $tie setDoNotTouch 0
        lappend changed ${group}_tie_lo
    }
    foreach {name pins} $::a1_gates {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "no spare $name"
        }
        $inst setDoNotTouch 0
        foreach {pin net_name} $pins {
            if {$fault eq "tie $name $pin"} {
                puts "a1: fault, $name/$pin stays on its tie net"
                continue
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "$name has no pin $pin"
            }
            set old [$iterm getNet]
            if {[$iterm isInputSignal]} {
                if {$old eq "NULL" || ![string match spare_g*_tie_lo [$old getName]]} {
                    error "$name/$pin is not on a tie net"
                }
            } elseif {$old ne "NULL"} {
                error "$name/$pin already drives [$old getName]"
            }
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                if {![string match a1_* $net_name]} {
                    error "no net $net_name"
                }
                set net [odb::dbNet_create $block $net_name]
                $net setSigType SIGNAL
            }
            if {$old ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $net
            if {$net_name ni $changed} {
                lappend changed $net_name
            }
        }
    }
    set register [$block findInst $::a1_register]
    set iterm [$register findITerm $::a1_register_pin]
    if {[[$iterm getNet] getName] ne $::a1_old_next} {
        error "$::a1_register/$::a1_register_pin is not on $::a1_old_next"
    }
    $iterm disconnect
    $iterm connect [$block findNet $::a1_new_next]
    if {[lindex $fault 0] eq "resized"} {
        set inst [$block findInst [lindex $fault 1]]
        set master [[ord::get_db] findMaster [lindex $fault 2]]
        if {$inst ne "NULL"} {
            $inst setDoNotTouch 0
        }
        if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
            error "fault: [lindex $fault 1] cannot become [lindex $fault 2]"
        }
        puts "a1: fault, [lindex $fault 1] resized to [lindex $fault 2]"
    }
    return [lsort -unique $changed]
}
