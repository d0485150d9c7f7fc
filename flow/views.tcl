# Abstract and timing views of a routed level, one corner a session

source [file join [file dirname [info script]] common.tcl]

# The database may come from another folder than the final stage's, such as
# that of an ECO, so source and views folder come from the environment.
set view $::env(VIEW)
set source_dir $::env(VIEW_SOURCE)
set views_dir $::env(VIEWS_DIR)
set stage_dir $views_dir
file mkdir [file join $stage_dir reports]
set final [file join $source_dir $design]
read_db $final.odb

if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers [file join $views_dir $design.lef]
} else {
    # The views are written without set_driving_cell, which would put the
    # clock port's driver into every arc of the model.
    set source [open $::env(SDC)]
    set sdc [file join $views_dir ${design}_$view.sdc]
    set target [open $sdc w]
    foreach line [split [read $source] \n] {
        if {![string match set_driving_cell* [string trim $line]]} { puts $target $line }
    }
    close $source
    close $target

    # With one corner loaded, the model gets that corner's clock-to-output,
    # not the slow one's.
    read_libs $view
    set ::clock_tree_built 1
    read_constraints $sdc
    read_spef $final.spef
    write_timing_model -library_name ${design}_$view [file join $views_dir ${design}_$view.lib]
}
