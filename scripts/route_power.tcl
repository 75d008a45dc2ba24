# Power of a layout at global route, at TT with the sustained workload's activity, split into the
# macros and the standard cells. Run by scripts/route_power.py in two sessions:
#   POWER_STEP=netlist  writes the netlist of POWER_STAGE's database to POWER_NETLIST
#   POWER_STEP=power    reads the workload's SAIF (POWER_SAIF, scope POWER_SCOPE) and writes POWER_REPORT

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]

foreach name {POWER_STEP POWER_STAGE} {
    if {![info exists ::env($name)]} {
        error "route_power: $name is not set"
    }
}
set stage_db $::env(FLOW_BUILD)/$::env(POWER_STAGE)/$design.odb
if {![file exists $stage_db]} {
    error "route_power: no database $stage_db"
}

if {$::env(POWER_STEP) eq "netlist"} {
    read_db $stage_db
    write_verilog $::env(POWER_NETLIST)
    exit 0
}

# Power at TT, the corner of sign-off's power, with the clock at the functional period
read_db $stage_db
foreach lib $typical_libs {
    read_liberty $lib
}
read_sdc $::env(FLOW_SDC)
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
dict for {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_propagated_clock [all_clocks]
global_route
estimate_parasitics -global_routing

# The SAIF reader takes the ports and the macros' pins from their scopes. The simulator writes the
# standard cells' activity as that of the nets in the design's own scope, so each such net's
# activity is set on its driving pin, in toggles a clock period, and the timer carries it to the loads.
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
set period [get_property [get_clocks clk] period]
set scope [lindex [split $::env(POWER_SCOPE) /] end]
set stream [open $::env(POWER_SAIF)]
set depth 0
set inside 0
set duration ""
set nets 0
set annotated 0
set unmatched 0
set block [ord::get_db_block]
while {[gets $stream line] >= 0} {
    if {[regexp {^\(DURATION (\d+)\)} $line -> duration]} continue
    if {[regexp {^\(TIMESCALE 1 ps\)} $line]} { set timescale ps }
    if {[regexp {^\(INSTANCE (\S+)} $line -> name]} {
        incr depth
        set inside [expr {$name eq $scope}]
        continue
    }
    if {!$inside} continue
    if {![regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> name t0 t1 tx tc]} continue
    incr nets
    set name [string map {\\ {}} $name]
    if {$name eq "clk"} {
        set clock_activity [expr {$tc * $period / $duration}]
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        incr unmatched
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin ne "" && [expr {$t0 + $t1}] > 0} {
                set_power_activity -pins $pin -activity [expr {$tc * $period / $duration}] \
                    -duty [expr {double($t1) / ($t0 + $t1)}]
                incr annotated
            }
        }
    }
}
close $stream
if {$duration eq "" || ![info exists timescale]} {
    error "route_power: the SAIF gives no duration in ps"
}
# The clock toggles twice a period, which holds the SAIF's time unit to the timer's
if {![info exists clock_activity] || abs($clock_activity - 2.0) > 0.02} {
    error "route_power: the clock's activity from the SAIF is not 2 toggles a period"
}
if {$nets == 0} {
    error "route_power: the SAIF has no nets in scope $scope"
}
puts "route_power: $nets nets of $scope in the SAIF, $annotated driving pins set, $unmatched nets not in the design"
with_output_to_variable annotation { report_activity_annotation }
puts $annotation

with_output_to_variable total { report_power -digits 5 }
puts $total
# The Total row of report_power: internal, switching, leakage and total power in W
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $total -> internal switching leakage sum]} {
    error "route_power: no Total row in report_power"
}
if {![regexp -line {^Macro\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $total -> - - - macros]} {
    error "route_power: no Macro row in report_power"
}
if {![regexp -line {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $total -> - - - clock]} {
    error "route_power: no Clock row in report_power"
}

set report [open $::env(POWER_REPORT) w]
puts $report [format "power at TT, workload activity, global-route parasitics: %.2f mW" [expr {$sum * 1e3}]]
puts $report [format "macros %.2f mW, standard cells %.2f mW (clock tree %.2f mW)" \
    [expr {$macros * 1e3}] [expr {($sum - $macros) * 1e3}] [expr {$clock * 1e3}]]
puts $report [format "internal %.2f mW, switching %.2f mW, leakage %.3f mW" \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
close $report
