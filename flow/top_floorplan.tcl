# hoiho_dfe floorplan: tile rows around the spine, logic columns, pins and taps

source [file join [file dirname [info script]] common.tcl]

read_lefs
read_libs slow
read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(SDC)
set_cell_choice

set db [ord::get_db]
set block [ord::get_db_block]
set tile [$db findMaster $tile_master]
set tile_width [um [$tile getWidth]]
set tile_height [um [$tile getHeight]]
set regfile [$db findMaster $regfile_master]

proc snap_up {value step} { return [expr {$step * ceil($value / $step - 1e-9)}] }

# Cell area of the logic that belongs in each column, flops counted as their
# scan twins. Synthesis keeps the names of registers only, so the unnamed
# gates are shared out in proportion to the registers' area.
set column_of {
    u_ingress west u_distributor west u_cfg_port west u_coef_bcast west u_scheduler west
    u_core_reset west u_config_reset west u_collector* east u_reorder east
}
array set area {west 0.0 east 0.0 named 0.0 all 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} { set master [$db findMaster $twin] }
    set cell_area [master_area $master]
    set area(all) [expr {$area(all) + $cell_area}]
    set module [lindex [split [$inst getName] .] 0]
    foreach {pattern column} $column_of {
        if {[string match $pattern $module]} {
            set area($column) [expr {$area($column) + $cell_area}]
            set area(named) [expr {$area(named) + $cell_area}]
            break
        }
    }
}
set core_height [expr {2 * $tile_height + $spine_height}]
set share [expr {$area(all) / $area(named)}]
set west_width [snap_up [expr {max($column_least, $share * $area(west) / ($core_height * $column_density))}] 0.432]
set east_logic [expr {max($column_least, $share * $area(east) / ($core_height * $column_density))}]
set east_width [snap_up [expr {$east_logic + [um [$regfile getWidth]] + $regfile_halo}] 0.432]
puts [format "cell area %.1f um2 (west %.1f, east %.1f named), columns %.2f and %.2f um" \
    $area(all) $area(west) $area(east) $west_width $east_width]

# die
set row_span [expr {4 * $tile_width + 3 * $channel_width}]
set core_width [expr {$west_width + $row_span + $east_width}]
set die_width [snap_up [expr {$core_width + 2 * $core_margin}] 0.432]
set die_height [snap_up [expr {$core_height + 2 * $core_margin}] 0.54]
set core_lly $core_margin
set core_ury [expr {$core_lly + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_lly [expr {$die_width - $core_margin}] $core_ury]
make_layer_tracks
set_layer_settings
set core [core_box]

# tiles: u_tile0-3 west to east in the south row, u_tile4-7 above the spine
set row_x [snap_up [expr {[um [$core xMin]] + $west_width}] 0.432]
set tiles {}
for {set index 0} {$index < 8} {incr index} {
    set inst [$block findInst u_tile$index]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $tile_master} { error "no $tile_master u_tile$index" }
    set column [expr {$index % 4}]
    set x [expr {$row_x + $column * ($tile_width + $channel_width)}]
    if {$index < 4} {
        set y [um [$core yMin]]
        set orient R0
    } else {
        set y [expr {[um [$core yMax]] - $tile_height}]
        set orient MX
    }
    place_macro -macro_name u_tile$index -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {abs([um [$box xMin]] - $x) > 0.001 || abs([um [$box yMin]] - $y) > 0.001} {
        error "u_tile$index landed at [um [$box xMin]] [um [$box yMin]], not $x $y"
    }
    lappend tiles $inst
}
set spine_bottom [um [[[lindex $tiles 0] getBBox] yMax]]
set spine_top [um [[[lindex $tiles 4] getBBox] yMin]]
set row_east [um [[[lindex $tiles 3] getBBox] xMax]]

# The channels between tiles carry only wires, so they get no cells.
foreach row {{0 1 2 3} {4 5 6 7}} {
    for {set position 0} {$position < 3} {incr position} {
        set west [[lindex $tiles [lindex $row $position]] getBBox]
        set east [[lindex $tiles [lindex $row [expr {$position + 1}]]] getBBox]
        create_blockage -region [list [um [$west xMax]] [um [$west yMin]] [um [$east xMin]] [um [$west yMax]]]
    }
}

# Reorder macros against the east edge, one on each side of the spine, their
# pins facing west into the collectors. The spine's east end stays free for
# the output flops beside the dec_ pins.
set regfile_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $regfile_master} { lappend regfile_names [$inst getName] }
}
set regfiles [lmap name [lsort -dictionary $regfile_names] {$block findInst $name}]
if {[llength $regfiles] != 2} { error "expected two $regfile_master, found [llength $regfiles]" }
set regfile_x [expr {[um [$core xMax]] - [um [$regfile getWidth]]}]
set regfile_y [list [on_m4_tracks $regfile $spine_top 1] \
    [on_m4_tracks $regfile [expr {$spine_bottom - [um [$regfile getHeight]]}]]]
foreach inst $regfiles y $regfile_y {
    place_macro -macro_name [$inst getName] -location [list $regfile_x $y] -orientation $regfile_orient -exact
    $inst setPlacementStatus FIRM
    set face [[$inst getBBox] xMin]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [[$iterm getBBox] xMin] != $face} {
            error "pin [[$iterm getMTerm] getName] of [$inst getName] does not face west"
        }
    }
    set halo [dbu $regfile_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
}
foreach inst $tiles {
    odb::dbBox_create $inst [dbu $tile_halo_x] [dbu $tile_halo_y] [dbu $tile_halo_x] [dbu $tile_halo_y]
}

# pins
proc pin_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string first * $pattern] < 0} {
                if {$pattern eq [$bterm getName]} { lappend names $pattern }
            } elseif {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
    }
    return [lsort -dictionary -unique $names]
}
proc channel_span {west_tile} {
    set box [[[ord::get_db_block] findInst $west_tile] getBBox]
    set lo [expr {[um [$box xMax]] + 0.5}]
    return [format "%.3f-%.3f" $lo [expr {$lo + $::channel_width - 1.0}]]
}
proc scan_pins {chains} {
    set names {}
    foreach chain $chains { lappend names scan_in\[$chain\] scan_out\[$chain\] }
    return $names
}
set spine_span [format "%.3f-%.3f" $spine_bottom $spine_top]
set west_span [format "%.3f-%.3f" [expr {[um [$core xMin]] + 0.5}] [expr {$row_x - 0.5}]]

# Samples enter beside the spine on the west, decisions leave it on the
# east. The register port sits over the west column, the clock and reset
# come down the middle channel, and each scan chain enters through the
# channel next to its tiles.
set pin_regions [list \
    {smp_*} left:$spine_span \
    {dec_*} right:$spine_span \
    {cfg_*} top:$west_span \
    {clk rst_n scan_en} top:[channel_span u_tile5] \
    [scan_pins {0 1 2 3 8 9 10 11}] top:[channel_span u_tile4] \
    [scan_pins {4 5 6 7 12 13 14 15}] top:[channel_span u_tile6]]
set placed {}
foreach {patterns region} $pin_regions {
    set names [pin_names $patterns]
    set_io_pin_constraint -pin_names $names -region $region
    lappend placed {*}$names
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} { error "pin [$bterm getName] has no region" }
}
if {[info exists pin_lef]} {
    place_pins_from_lef $pin_lef
} else {
    place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver
}

check_macros

# The halo across the tiles is wide enough to take every row out of the
# channels, so that no short row there is left without a tap.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $tile_halo_x -halo_width_y $tile_halo_y

report_stage_figures
save_stage
