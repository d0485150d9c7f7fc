# Global route, then repair on the routes' parasitics

source [file join [file dirname [info script]] common.tcl]

load_stage cts
read_corner_libs $repair_corners
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_layer_settings
set_cell_choice
source_tool_settings
keep_port_buffers

set reports [file join $stage_dir reports]

set_route_settings
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_figures $repair_corners
file rename -force $reports/timing.txt $reports/timing_before.txt

# repair
global_route -start_incremental
repair_design_with_scan_enable
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# checks
global_connect
check_placement -verbose
estimate_parasitics -global_routing
check_constraints

report_timing_figures $repair_corners
report_stage_figures
save_stage
