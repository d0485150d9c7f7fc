# Fill, the final database, netlist and parasitics

source [file join [file dirname [info script]] common.tcl]

load_stage route

filler_placement $filler_masters
global_connect
check_placement -verbose
report_stage_figures

# The database and DEF go out ahead of extraction, which drops the
# router's patches.
set final [file join $stage_dir $design]
write_def $final.def
write_db $final.odb
write_verilog -remove_cells [concat [list $tap_master] $filler_masters] [stage_file final v]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final.spef
