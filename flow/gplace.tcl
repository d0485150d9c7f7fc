# Global placement, with the scan chains stitched between two passes

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scan_stitch.tcl]

load_stage pdn
read_libs slow
read_constraints $::env(SDC)
set_layer_settings
set_cell_choice

# A quick pass by wire length alone gives the flops their rough places.
global_placement -density $place_density -pad_left $place_padding -pad_right $place_padding \
    -overflow 0.3

source [file join $flow_dir $scan_chain_script]
global_connect

# The spares are locked where the regions lie after the quick pass. At the
# top, whose regions drift far between passes, a trial of the main pass shows
# where they end up, and the main pass then starts from the trial's places.
source [file join $flow_dir spares.tcl]
set incremental {}
if {$spare_trial_placement} {
    global_placement -timing_driven -routability_driven -density $place_density \
        -pad_left $place_padding -pad_right $place_padding
    set incremental -incremental
}
place_spares
protect_spares
global_connect

global_placement {*}$incremental -timing_driven -routability_driven -density $place_density \
    -pad_left $place_padding -pad_right $place_padding

report_stage_figures
save_stage
