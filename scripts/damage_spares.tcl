# A copy of a database with spare cells, damaged as a case file says, for the spare-cell check's
# failing cases

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {SPARES_DB SPARES_DAMAGE SPARES_DAMAGED} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
read_db $::env(SPARES_DB)
set block [ord::get_db_block]

# Removes every cell of a group and its tie net. A flop's chain is closed around it, so that only
# the group is missing.
proc remove_group {index} {
    set block [ord::get_db_block]
    set prefix spare_g[format %02d $index]_
    set cells [lmap inst [$block getInsts] { expr {[string match $prefix* [$inst getName]] ? $inst : [continue]} }]
    if {[llength $cells] == 0} {
        error "no cell of group $index"
    }
    foreach inst $cells {
        set input [$inst findITerm $::scan_data_pin]
        set output [$inst findITerm $::scan_output_pin]
        if {$input ne "NULL" && $output ne "NULL" && [$input getNet] ne "NULL" && [$output getNet] ne "NULL"} {
            set previous [$input getNet]
            # The next cell on the chain can be a dont_touch scan-out buffer
            set previous_kept [$previous isDoNotTouch]
            $previous setDoNotTouch 0
            foreach iterm [[$output getNet] getITerms] {
                if {$iterm ne $output} {
                    set next [$iterm getInst]
                    set next_kept [$next isDoNotTouch]
                    $next setDoNotTouch 0
                    $iterm disconnect
                    $iterm connect $previous
                    $next setDoNotTouch $next_kept
                }
            }
            $previous setDoNotTouch $previous_kept
        }
        set nets [lmap iterm [$inst getITerms] {
            expr {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND} ? [$iterm getNet] : [continue]}
        }]
        foreach net $nets {
            $net setDoNotTouch 0
        }
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
    puts "removed [llength $cells] cells of group $index"
}

# Leaves one input pin open
proc open_pin {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
        error "no connected pin $inst_name/$pin"
    }
    set net [[$inst findITerm $pin] getNet]
    set kept [list [$inst isDoNotTouch] [$net isDoNotTouch]]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    [$inst findITerm $pin] disconnect
    $inst setDoNotTouch [lindex $kept 0]
    $net setDoNotTouch [lindex $kept 1]
    puts "opened $inst_name/$pin"
}

source $::env(SPARES_DAMAGE)

file mkdir [file dirname $::env(SPARES_DAMAGED)]
write_db $::env(SPARES_DAMAGED)
