# Power of hoiho_dfe with every tile as its netlist, for each activity window
#   LIBS= TILE_NETLIST= TOP_NETLIST= TILE_SPEF= TOP_SPEF= SDC= CLOCK_TREE=0|1 SCOPE= SAIFS="name file" sta -no_init -exit scripts/idle_power.tcl

foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design hoiho_dfe

read_spef $::env(TOP_SPEF)
foreach tile [get_cells -filter "ref_name == dfe_tile" *] {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}
set ::clock_tree_built $::env(CLOCK_TREE)
read_sdc $::env(SDC)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

foreach {name saif} $::env(SAIFS) {
    read_saif -scope $::env(SCOPE) $saif
    report_activity_annotation
    puts "BEGIN $name"
    report_power -format json -digits 6
    puts "END $name"
}
