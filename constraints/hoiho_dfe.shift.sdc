# hoiho_dfe, scan shift mode (ps, fF)

# Both clocks shift at 100 MHz from the tester, in phase, so paths between
# them are timed as between any two registers. The lockup latch at each
# change of clock in a chain takes up the skew between the two trees.

# core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# configuration clock
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so their own delays get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Every flop loads its SI pin while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# register port and its reset
set register_inputs [get_ports {cfg_rst_n cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$config -max 4000 $register_inputs
set_input_delay {*}$config -min 0 $register_inputs
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$config -max 4000 $register_outputs
set_output_delay {*}$config -min 0 $register_outputs

# all other ports
set core_inputs [get_ports {rst_n smp_valid smp_data[*] dec_ready scan_en scan_in[*]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {smp_ready dec_valid dec_data[*] scan_out[*]}]
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# While the chains shift no flop loads its D pin, so the functional wires
# between the clocks, which only synchronizers or a held handshake read, need
# no hold check here. The chains cross on SI pins and keep theirs.
set clk_data_pins [get_pins -of_objects [all_registers -clock clk -edge_triggered -cells] -filter "lib_pin_name == D"]
set cfg_data_pins [get_pins -of_objects [all_registers -clock cfg_clk -edge_triggered -cells] -filter "lib_pin_name == D"]
set_false_path -hold -from [get_clocks cfg_clk] -to $clk_data_pins
set_false_path -hold -from [get_clocks clk] -to $cfg_data_pins
