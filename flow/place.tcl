# Repair and detailed placement

source [file join [file dirname [info script]] common.tcl]

load_stage gplace
read_libs slow
read_constraints $::env(SDC)
set_layer_settings
set_cell_choice

estimate_parasitics -placement
report_worst_slack -max > [file join $stage_dir reports global_place_slack.txt]

# electrical repair
buffer_ports
repair_design_with_scan_enable
foreach flavor $flavors {
    repair_tie_fanout -separation 2 */TIELOx1_ASAP7_75t_$flavor/L
    repair_tie_fanout -separation 2 */TIEHIx1_ASAP7_75t_$flavor/H
}
detailed_placement

# setup repair
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring

# checks
global_connect
check_placement -verbose
check_macros
check_supplies
estimate_parasitics -placement
check_constraints

# reports at the slow corner
set reports [file join $stage_dir reports]
report_worst_slack -max > $reports/worst_slack.txt
report_tns >> $reports/worst_slack.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay max -group_path_count 50 -format end > $reports/setup_endpoints.txt
report_design_area > $reports/area.txt
report_stage_figures

write_verilog -remove_cells [list $tap_master] [stage_file place v]
save_stage
