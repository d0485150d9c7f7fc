# Scan flop swap: every flop becomes its SDFH twin with SE on scan_en

source [file join [file dirname [info script]] common.tcl]

load_stage floorplan
read_libs slow
read_constraints $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The twin has the same D, CLK and QN, so the old connections carry over.
# It is a new instance under the old name, because the masters' pin lists
# differ and a plain master swap refuses that.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set flop [odb::dbInst_create $block [$db findMaster $twin] ${name}__scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$flop findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst
    $flop rename $name
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}

set left {}
foreach inst [$block getInsts] {
    if {[is_plain_flop [[$inst getMaster] getName]]} {
        lappend left "[$inst getName] ([[$inst getMaster] getName])"
    }
}
if {[llength $left]} {
    error "[llength $left] registers have no scan twin: [lrange $left 0 9]"
}
puts "swapped $swapped flops to scan flops"

set channel [open [file join $stage_dir reports scan_swap.txt] w]
puts $channel "scan_flops $swapped"
close $channel

report_stage_figures
save_stage
