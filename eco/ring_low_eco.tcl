# Revision A1, first step: the fix's netlist change on A0's routed database, written as DEF with the
# wiring of the nets to be routed whole removed

source flow/settings.tcl
source flow/common.tcl
source eco/ring_low_fix.tcl
set stage_dir $::env(A1_STAGE)
file mkdir $stage_dir

read_db $::env(A1_START_ODB)
set block [ord::get_db_block]
run_hook ring_low_eco
set changed [a1_apply_fix $block]

# Nets by what the route step does with them
# A net that only gains a load keeps its wiring and gets a branch to the new input. The new nets,
# the tie nets and the old next state, which loses the register, are routed whole.
set branch_nets [concat [dict keys $a1_count_nets] [dict keys $a1_threshold_nets]]
set whole_nets [concat [lsearch -all -inline $changed a1_*] [lsearch -all -inline $changed spare_g*_tie_lo] \
    [list $a1_old_next]]
foreach name $changed {
    if {($name in $branch_nets) == ($name in $whole_nets)} {
        error "net $name is changed but not sorted, or sorted twice"
    }
}

set lines {}
foreach name $whole_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend lines "whole $name"
}
foreach {inst pins} $a1_gates {
    foreach {pin name} $pins {
        set iterm [[$block findInst $inst] findITerm $pin]
        if {$name in $branch_nets && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $name} {
            lappend lines "branch $name $inst $pin"
        }
    }
}
set file [open $stage_dir/nets.txt w]
puts $file [join $lines \n]
close $file

write_def $stage_dir/patched.def
puts "a1: [llength $whole_nets] nets to route whole, [llength $branch_nets] nets that gain a branch"
