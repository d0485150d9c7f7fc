# Hold repair in scan shift mode, on the global routes

source [file join [file dirname [info script]] common.tcl]

load_stage grt
read_corner_libs $repair_corners
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_layer_settings
set_cell_choice
source_tool_settings
keep_port_buffers

set reports [file join $stage_dir reports]

# The functional repair leaves paths alone that only shift uses: scan
# inputs into the first flop of each chain, and resets that shift mode
# times as data. The margin is below the functional one, so that ends the
# functional repair left just short of its own get no second round.
set_route_settings
global_route
estimate_parasitics -global_routing
report_timing_figures $repair_corners
file rename -force $reports/timing.txt $reports/timing_before.txt

# The raw core reset reaches its synchronizer's first stage straight from
# its kept port buffer, and hold repair left that path 1 to 3 ps short in
# shift mode at sign-off's typical and fast corners. One buffer in front of
# the first stage gives it the margin.
foreach pin [get_pins -quiet u_core_reset.first_stage*/D] {
    insert_buffer -buffer_cell $reset_hold_buffer -load_pins [list $pin] \
        -buffer_name reset_hold -net_name reset_hold
}

# The repair pads ends that already meet the margin too, so it runs only
# where some end misses it.
if {[sta::worst_slack -min] < $shift_hold_margin} {
    global_route -start_incremental
    repair_timing -hold -hold_margin $shift_hold_margin
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/congestion.rpt
}

# checks
global_connect
check_placement -verbose
estimate_parasitics -global_routing
check_constraints

report_timing_figures $repair_corners
report_stage_figures
save_stage
