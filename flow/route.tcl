# Detailed route

source [file join [file dirname [info script]] common.tcl]

load_stage shift_hold
read_corner_libs $repair_corners
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_layer_settings
set_cell_choice
source_tool_settings

set reports [file join $stage_dir reports]

# The global route is made again, so that the detailed router follows
# guides of the design as the repairs left it.
set_route_settings
global_route -congestion_report_file $reports/congestion.rpt

detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1

# checks
check_antennas -report_file $reports/antenna.txt
report_wire_length -net * -summary > $reports/wire_length.txt
report_stage_figures
save_stage
