# Constraints of one mode and corner for the hand-off set, with the port budgets' reference pins resolved

source [file join [file dirname [info script]] .. flow common.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)
set name ${design}_$corner.$mode
set out_dir $stage_dir
set stage_dir [file join $out_dir $name]
file mkdir [file join $stage_dir reports]
set source_sdc [file join constraints $sdc_stem.$mode.sdc]

# One corner a session, as at sign-off, where at_mean_arrival picks the
# register nearest the mean clock arrival at that corner alone. The
# parasitics go in ahead of the constraints, also as at sign-off, so that
# the arrivals that choose the register are the routed ones.
read_libs $corner
set source_stage [expr {[info exists ::env(SOURCE_STAGE)] ? $::env(SOURCE_STAGE) : "eco"}]
set eco [file join $build_dir $source_stage $design]
read_db $eco.odb
read_spef $eco.spef
set ::clock_tree_built 1
read_constraints $source_sdc

set written [file join $stage_dir written.sdc]
write_sdc -digits 4 $written
set channel [open $written]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
if {![llength [lsearch -all -regexp $lines {-reference_pin }]]} {
    error "$written: no port delay has a reference pin"
}

# The writer names the memory's library in a derate where the source takes
# the cell from any library. The source's pattern is kept, so that another
# view of the memory gets the derate too.
set lines [lmap line $lines {
    if {[string match set_timing_derate* $line]} {
        regsub {\[get_lib_cells \{[^/\}]+/} $line "\[get_lib_cells \{*/" line
    }
    set line
}]

# The written values carry no unit, so set_units states them. A timer whose
# libraries use other units warns instead of reading every delay 1000 times off.
set mode_name [dict get {func functional shift "scan shift"} $mode]
set channel [open [file join $out_dir $name.sdc] w]
puts $channel "# $design, $mode_name mode at the $corner corner (ps, fF), from $source_sdc"
puts $channel "# on the layout [dict get {eco {after the leakage ECO} metal {of metal revision 1}} $source_stage]. Port budgets count from the register clock"
puts $channel "# pin given as -reference_pin, the one nearest the mean clock arrival at this corner."
puts $channel "set_units -time ps -capacitance fF"
puts $channel [join $lines \n]
close $channel
