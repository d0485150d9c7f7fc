# dfe_tile, 1.1 GHz grade, functional mode (ps, fF)

# Port budgets, as at 1.0 GHz (Hoiho-DFE specification, Timing budgets):
# every tile input is registered at its pin and every output comes from a
# flop, so the top's spine takes nearly the whole cycle. The top keeps 600 ps
# outside the tile each way, counted from the mean clock arrival at the
# tile's registers, for the write-bus flop's clock-to-output, the buffered
# spine to the farthest tile and the skew between the two trees. The tile
# keeps 909 - 600 - 30 = 279 ps for its pin-to-flop and flop-to-pin paths,
# which need well under 100 ps. Minimum delays are 0, so hold is met by the
# tile alone.

# core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory has a typical view only, so its own delays get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Scan is off in functional mode, so every flop loads its D pin.
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# write port and block control
set write_inputs [get_ports {rst_n wr_en wr_addr[*] wr_data[*] blk_start blk_half}]
set_input_delay {*}$core -max 600 $write_inputs
set_input_delay {*}$core -min 0 $write_inputs

# coefficient broadcast
set coef_inputs [get_ports {coef_valid coef_addr[*] coef_data[*] coef_commit}]
set_input_delay {*}$core -max 600 $coef_inputs
set_input_delay {*}$core -min 0 $coef_inputs

# block status and decisions
set tile_outputs [get_ports {blk_free dec_valid dec_bits[*]}]
set_output_delay {*}$core -max 600 $tile_outputs
set_output_delay {*}$core -min 0 $tile_outputs

# scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max 600 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
