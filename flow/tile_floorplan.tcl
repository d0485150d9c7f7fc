# dfe_tile floorplan: core, buffer macro, pins and taps

source [file join [file dirname [info script]] common.tcl]

read_lefs
read_libs slow
read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(SDC)
set_cell_choice

# core size from the netlist, flops counted as their scan twins
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} { set master [$db findMaster $twin] }
    set cell_area [expr {$cell_area + [master_area $master]}]
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {sqrt($core_area / $core_aspect)}]
puts [format "cell area %.1f um2, macro area %.1f um2, core %.1f um2" $cell_area $macro_area $core_area]

# Die steps keep the core on the site grid and the M5 pins on the parent's
# tracks in every orientation.
set die_width [expr {$die_step_x * ceil(($core_width + 2 * $core_margin) / $die_step_x)}]
set die_height [expr {$die_step_y * ceil(($core_width * $core_aspect + 2 * $core_margin) / $die_step_y)}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
make_layer_tracks
set_layer_settings

# buffer macro against the west edge, next to the north edge
set core [core_box]
set buffer ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $buffer_master} { lappend buffer $inst }
}
if {[llength $buffer] != 1} { error "expected one $buffer_master, found [llength $buffer]" }
set master [$buffer getMaster]
set buffer_x [um [$core xMin]]
set buffer_y [on_m4_tracks $master [expr {[um [$core yMax]] - [um [$master getHeight]]}]]
place_macro -macro_name [$buffer getName] -location [list $buffer_x $buffer_y] -orientation $buffer_orient -exact
$buffer setPlacementStatus FIRM

# The mirror turns the pin edge of the macro east, towards the logic.
set face_x [um [[$buffer getBBox] xMax]]
foreach iterm [$buffer getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {abs([um [[$iterm getBBox] xMax]] - $face_x) > 0.1} {
        error "pin [[$iterm getMTerm] getName] of [$buffer getName] is not on its east edge"
    }
}
set halo [dbu $buffer_halo]
odb::dbBox_create $buffer $halo $halo $halo $halo
puts [format "macro %s at (%.3f %.3f) %s, pin face at x %.3f" [$buffer getName] $buffer_x $buffer_y $buffer_orient $face_x]

# pins, all on the north edge
proc pin_names {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    return [lsort -dictionary $names]
}

set data_pins [pin_names wr_data*]
set data_span [expr {[llength $data_pins] * $data_pin_pitch}]
set west_edge [expr {[um [$core xMin]] + 1.0}]
set east_edge [expr {[um [$core xMax]] - 1.0}]
set data_lo [expr {max($west_edge + 8.0, $face_x - $data_span / 2)}]
set data_hi [expr {$data_lo + $data_span}]

# The write controls sit west of the data, then come the clock, the
# coefficient port, scan and the outputs, towards the top's collectors.
# East of the data each group gets room in proportion to its pins.
set east_groups {{clk rst_n} {blk_start blk_half coef_*} {scan_*} {blk_free dec_*}}
set pin_groups [list [list $west_edge $data_lo {wr_en wr_addr*}] [list $data_lo $data_hi {wr_data*}]]
set weights {}
foreach patterns $east_groups {
    set count 4
    foreach pattern $patterns { incr count [llength [pin_names $pattern]] }
    lappend weights $count
}
set total [tcl::mathop::+ {*}$weights]
set lo $data_hi
foreach patterns $east_groups weight $weights {
    set hi [expr {$lo + ($east_edge - $data_hi) * $weight / $total}]
    lappend pin_groups [list $lo $hi $patterns]
    set lo $hi
}

set placed {}
foreach group $pin_groups {
    lassign $group lo hi patterns
    set names {}
    foreach pattern $patterns { lappend names {*}[pin_names $pattern] }
    set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $pin_side $lo $hi]
    lappend placed {*}$names
}
set_io_pin_constraint -pin_names $data_pins -group -order
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} { error "pin [$bterm getName] has no place on the $pin_side edge" }
}
if {[info exists pin_lef]} {
    place_pins_from_lef $pin_lef
} else {
    place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver
}

check_macros

# taps, with the macro halo cut out of the rows
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $buffer_halo -halo_width_y $buffer_halo

report_stage_figures
save_stage
