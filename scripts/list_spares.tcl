# Spare cells of a database by name and master, which the spare-cell check holds later stages to

foreach name {SPARES_DB SPARES_LIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
read_db $::env(SPARES_DB)

set spares [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match spare_* [$inst getName]] ? "[$inst getName] [[$inst getMaster] getName]" : [continue]}
}]
if {[llength $spares] == 0} {
    error "no spare cell in $::env(SPARES_DB)"
}
set file [open $::env(SPARES_LIST) w]
puts $file [join [lsort $spares] \n]
close $file
puts "[llength $spares] spare cells in $::env(SPARES_DB)"
