# hoiho_dfe layout settings

# The tile's views are those of the same build folder (and so of the same
# grade), or come from another folder, such as that of an ECO.
set tile_views [file join [file dirname $build_dir] dfe_tile views]
if {[info exists ::env(TILE_VIEWS_DIR)]} { set tile_views $::env(TILE_VIEWS_DIR) }
set macro_lefs [list $platform_dir/lef/fakeregfile_128x64.lef [file join $tile_views dfe_tile.lef]]
set macro_libs [dict create]
foreach corner {slow typical fast} {
    dict set macro_libs $corner [list $platform_dir/lib/NLDM/fakeregfile_128x64.lib \
        [file join $tile_views dfe_tile_$corner.lib]]
}

# cells
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG* DLL* DHL*}

# floorplan
set core_margin 1.08
set channel_width 5.184
set spine_height 34.02
set column_density 0.35
set column_least 15.12

# tiles, south row R0 and north row MX so that both face the spine
set tile_master dfe_tile
set tile_halo_x 2.70
set tile_halo_y 1.08

# reorder macros
set regfile_master fakeregfile_128x64
set regfile_orient R0
set regfile_halo 2.16

# pins
set pin_layer_hor M4
set pin_layer_ver M5

# taps
set tap_distance 25

# power grid
set rail_pitch 0.54
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.40 -offset 0.30}
set regfile_strap_m5 {-width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.30}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513}
set strap_m7 {-width 0.544 -spacing 0.256 -pitch 10.80 -offset 2.0}
set strap_m8 {-width 1.60 -spacing 1.00 -pitch 12.5 -offset 5.0}
set strap_m9 {-width 1.60 -spacing 1.00 -pitch 12.5 -offset 5.0}

# scan
set scan_chains 16
set scan_chain_script top_chains.tcl
set scan_columns_per_chain 2
set lockup_master DLLx1_ASAP7_75t_R

# Spare cells: one group near each share of a region, RVT, about 1% of the
# cell area (specification, Floorplan). Each region: name, cells, groups, clock.
set spare_group {NAND2x1 2 NOR2x1 2 NAND3x1 1 NOR3x1 1 INVx2 2 AOI22x1 1 OAI22x1 1 AO22x1 1 XOR2x1 1 BUFx2 1
    DFFHQNx1 1}
set spare_ties_low 3
set spare_trial_placement 1
set spare_regions {
    cfg_port    u_cfg_port.*    3 cfg_clk
    coef_bcast  u_coef_bcast.*  2 clk
    ingress     u_ingress.*     2 clk
    distributor u_distributor.* 1 clk
    scheduler   u_scheduler.*   2 clk
    reorder     u_reorder.*     2 clk
    collector   u_collector*    2 clk
}

# metal revision: calls of the detailed router on the changed nets
set metal_eco_route_calls 6

# placement
set place_density 0.45
set place_padding 1

# routing
set min_routing_layer M2
set max_routing_layer M7
set route_adjustments {M2-M7 0.25}

# clock tree
set min_clock_layer M4
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 20
set memory_clock_buffer BUFx12f_ASAP7_75t_L
set memory_clock_pins {fakeregfile_128x64 {wclk rclk}}

# repair after the tree
set repair_corners {slow fast}
set setup_margin 5
set hold_margin 10
set shift_hold_margin 15
set reset_hold_buffer BUFx2_ASAP7_75t_R

# Fill comes in each threshold voltage, since a gap takes its neighbours' implant.
set filler_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# picture
set picture_width 720
