# Timing of the final layout in one mode, at the repair corners, on its
# extracted parasitics

source [file join [file dirname [info script]] common.tcl]

set final [file join $build_dir final $design]
read_db $final.odb
read_corner_libs $repair_corners
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_spef $final.spef

check_constraints
report_timing_figures $repair_corners
file copy -force [file join $stage_dir reports timing.txt] [file join $stage_dir timing.txt]
