# Procedures shared by the layout stages

proc check_supply_pins {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                if {[incr open] <= 10} {
                    puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open > 0} {
        error "$open supply pins are unconnected"
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is not fixed"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            error "macro $name is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name leaves the core"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macros $name and [$other getName] overlap"
            }
        }
    }
}

proc check_endpoints {} {
    with_output_to_variable found { check_setup -verbose -unconstrained_endpoints -no_clock }
    if {[string trim $found] ne ""} {
        error "timing setup: [string range [string trim $found] 0 400]"
    }
}

# A stage's hook, where the flow has one, sets what only the router's own commands can.
proc run_hook {stage} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$stage.tcl]} {
        uplevel #0 [list source $::env(FLOW_HOOKS)/$stage.tcl]
    }
}

# Design of a stage after placement, with both modes timed at the given corners
# (ss, tt, ff). The shift mode is timed at SS and FF only.
proc read_stage_design {start_stage corners} {
    set corner_libs [dict create ss $::slow_libs tt $::typical_libs ff $::fast_libs]
    uplevel #0 [list read_db $::env(FLOW_BUILD)/$start_stage/$::design.odb]
    foreach corner $corners {
        foreach lib [dict get $corner_libs $corner] {
            uplevel #0 [list read_liberty $lib]
        }
    }
    uplevel #0 [list read_sdc -mode func $::env(FLOW_SDC)]
    uplevel #0 [list read_sdc -mode shift $::env(FLOW_SHIFT_SDC)]
    foreach corner $corners {
        uplevel #0 [list define_scene func_$corner -mode func -liberty [dict get $corner_libs $corner]]
    }
    foreach corner $corners {
        if {$corner ne "tt"} {
            uplevel #0 [list define_scene shift_$corner -mode shift -liberty [dict get $corner_libs $corner]]
        }
    }
    uplevel #0 {set_mode func}
    uplevel #0 [list source $::rc_script]
}

# Constraints of both modes read again. The port budgets count from the register whose clock
# arrives nearest the mean (the sign-off SDC helper chooses it when the SDC is read), so they are
# read again once the session has the parasitics that sign-off times with.
proc read_constraints {} {
    uplevel #0 [list read_sdc -mode func $::env(FLOW_SDC)]
    uplevel #0 [list read_sdc -mode shift $::env(FLOW_SHIFT_SDC)]
    uplevel #0 {set_mode func}
}

# Extraction with the cut resistances of the settings
proc extract_design {spef} {
    set tech [ord::get_db_tech]
    dict for {layer ohms} $::cut_resistance {
        [$tech findLayer $layer] setResistance $ohms
    }
    uplevel #0 [list extract_parasitics -ext_model_file $::rcx_rules]
    uplevel #0 [list write_spef $spef]
}
