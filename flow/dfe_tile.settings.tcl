# dfe_tile layout settings

set macro_lefs [list $platform_dir/lef/fakeram7_64x256.lef]
set macro_libs [dict create \
    slow $platform_dir/lib/NLDM/fakeram7_64x256.lib \
    typical $platform_dir/lib/NLDM/fakeram7_64x256.lib \
    fast $platform_dir/lib/NLDM/fakeram7_64x256.lib]

# cells
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG* DLL* DHL*}

# floorplan
set core_utilization 0.58
set core_aspect 1.0
set core_margin 1.08
set die_step_x 0.432
set die_step_y 0.540

# buffer macro
set buffer_master fakeram7_64x256
set buffer_halo 2.16
set buffer_orient MY

# pins
set pin_layer_hor M4
set pin_layer_ver M5
set data_pin_pitch 0.144
set pin_side top

# taps
set tap_distance 25

# power grid
set rail_pitch 0.54
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.40 -offset 0.30}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513}

# scan
set scan_chains 2
set scan_chain_script tile_chains.tcl
set scan_columns_per_chain 6

# Spare cells: one group near each share of a region, RVT, about 1% of the
# cell area (specification, Floorplan). Each region: name, cells, groups, clock.
set spare_group {NAND2x1 2 NOR2x1 2 NAND3x1 1 NOR3x1 1 INVx2 2 AOI22x1 1 OAI22x1 1 AO22x1 1 XOR2x1 1 BUFx2 1
    DFFHQNx1 1}
set spare_ties_low 3
set spare_trial_placement 0
set spare_regions {
    ctrl      u_ctrl.*      1 clk
    coef      u_coef.*      3 clk
    row_queue u_row_queue.* 3 clk
    fir       u_fir.*       4 clk
    slicer    u_slicer.*    3 clk
    decision  u_decision.*  2 clk
}

# placement
set place_density 0.68
set place_padding 1

# routing
set min_routing_layer M2
set max_routing_layer M6
set route_adjustments {M2-M6 0.25}

# clock tree
set min_clock_layer M4
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 20
set memory_clock_buffer BUFx12f_ASAP7_75t_L
set memory_clock_pins {fakeram7_64x256 clk}

# repair after the tree
set repair_corners {slow fast}
set setup_margin 5
set hold_margin 10
set shift_hold_margin 5

# Fill comes in each threshold voltage, since a gap takes its neighbours' implant.
set filler_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# picture
set picture_width 480
