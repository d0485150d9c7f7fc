rtl/dfe_pkg.sv
rtl/lib/dfe_clock_gate.sv
rtl/lib/dfe_reset_sync.sv
rtl/lib/dfe_sync2.sv
rtl/tile/dfe_tile.sv
rtl/tile/tile_buffer.sv
rtl/tile/tile_coef.sv
rtl/tile/tile_ctrl.sv
rtl/tile/tile_decision.sv
rtl/tile/tile_fir.sv
rtl/tile/tile_row_queue.sv
rtl/tile/tile_slicer.sv
rtl/top/dfe_cfg_port.sv
rtl/top/dfe_coef_bcast.sv
rtl/top/dfe_collector.sv
rtl/top/dfe_distributor.sv
rtl/top/dfe_ingress.sv
rtl/top/dfe_reorder.sv
rtl/top/dfe_reorder_ram.sv
rtl/top/dfe_scheduler.sv
rtl/top/hoiho_dfe.sv
tb/macros/fakeram7_64x256.sv
tb/macros/fakeregfile_128x64.sv
tb/cells/ICGx1_ASAP7_75t_R.sv
tb/hoiho_dfe_reference.sv
tb/hoiho_dfe_tb.sv
