# Setup and hold of hoiho_dfe with every tile as its netlist, one corner and mode
#   LIBS="..." TILE_NETLIST= TOP_NETLIST= TILE_SPEF= TOP_SPEF= SDC= CLOCK_TREE=0|1 LABEL= sta -no_init -exit scripts/flat_timing.tcl

foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design hoiho_dfe

set tiles [get_cells -filter "ref_name == dfe_tile" *]
if {[llength $tiles] == 0} {
    puts "no dfe_tile instance in hoiho_dfe"
    exit 1
}
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}
# Once the trees are built, the clocks are propagated and the constraints
# count the port budgets from the mean register arrival.
set ::clock_tree_built $::env(CLOCK_TREE)
read_sdc $::env(SDC)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# Drivers without parasitics may only be those of nets without loads, such
# as unused inputs. A tile without its SPEF would leave thousands.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $annotation
set loaded 0
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set driver [get_ports -quiet $name]
    set others 0
    if {![llength $driver]} {
        set driver [get_pins -quiet $name]
        set others 1
    }
    set net [expr {$others ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $name]}]
    if {![llength $driver] || ([llength $net] && [llength [get_pins -quiet -of_objects $net]] > $others)} {
        incr loaded
        puts "no parasitics on the loaded net of $name"
    }
}
if {![regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
    puts "no parasitic annotation report"
    exit 1
}
set label $::env(LABEL)
puts "RESULT $label unannotated_loaded_drivers [expr {$loaded + $partial}]"

# endpoints by the worst slack of each check
foreach {check kind} {setup max hold min} {
    set wns [worst_slack -$kind]
    set tns [total_negative_slack -$kind]
    set failing [sta::endpoint_violation_count $kind]
    puts [format "RESULT %s %s wns_ps %.1f tns_ps %.1f failing_endpoints %d" $label $check $wns $tns $failing]
    report_checks -path_delay $kind -format end -group_path_count 5
}
report_checks -path_delay max -fields {slew cap input_pins} -digits 1
