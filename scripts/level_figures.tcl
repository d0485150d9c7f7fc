# Utilization of one level, and its clock skew and insertion delay once it has a clock tree
#   DESIGN= DEF= LEFS= LIBS= SDC= TREE=0|1 [SPEF=] openroad -no_init -exit scripts/level_figures.tcl

foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_def $::env(DEF)

# cell and macro area over the core, taps included
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $scale / $scale}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $scale / $scale}]
puts [format "FIGURE utilization_pct %.2f" [expr {100.0 * $area / $core_area}]]

if {!$::env(TREE)} { exit 0 }

read_sdc $::env(SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Insertion delay and skew from the late arrival at every clock pin of the
# level's own registers, and apart from them at the clock pins of its macros
foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals [dict create registers {} macros {}]
    foreach pin [all_registers -clock $name -clock_pins] {
        set kind [expr {[get_property [$pin instance] is_macro] ? "macros" : "registers"}]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
            puts "no clock arrival at [get_full_name $pin]"
            exit 1
        }
        dict lappend arrivals $kind $arrival
    }
    dict for {kind values} $arrivals {
        if {![llength $values]} continue
        set values [lsort -real $values]
        set shortest [lindex $values 0]
        set longest [lindex $values end]
        puts [format "FIGURE %s_%s_insertion_min_ps %.1f" $name $kind $shortest]
        puts [format "FIGURE %s_%s_insertion_max_ps %.1f" $name $kind $longest]
        puts [format "FIGURE %s_%s_skew_ps %.1f" $name $kind [expr {$longest - $shortest}]]
        puts [format "FIGURE %s_%s_sinks %d" $name $kind [llength $values]]
    }
}
report_clock_skew -setup -digits 1
