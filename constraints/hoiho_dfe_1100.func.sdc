# hoiho_dfe, 1.1 GHz grade, functional mode (ps, fF)

# core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# configuration clock
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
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

# Scan is off in functional mode, so every flop loads its D pin.
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# sample input
set sample_inputs [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$core -max 400 $sample_inputs
set_input_delay {*}$core -min 0 $sample_inputs
set_output_delay {*}$core -max 400 [get_ports smp_ready]
set_output_delay {*}$core -min 0 [get_ports smp_ready]

# decision output
set decision_outputs [get_ports {dec_valid dec_data[*]}]
set_output_delay {*}$core -max 500 $decision_outputs
set_output_delay {*}$core -min 0 $decision_outputs
set_input_delay {*}$core -max 400 [get_ports dec_ready]
set_input_delay {*}$core -min 0 [get_ports dec_ready]

# register port
set register_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$config -max 1800 $register_inputs
set_input_delay {*}$config -min 0 $register_inputs
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$config -max 1800 $register_outputs
set_output_delay {*}$config -min 0 $register_outputs

# The two clocks are asynchronous. Every crossing goes through a two-flop
# synchronizer or a handshake that holds its data stable, so we bound the
# crossing wires to one core period and drop their hold checks.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# The raw resets are asynchronous and enter two-flop synchronizers, so we
# bound their wires to one core period and drop their hold checks.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Scan data is ignored in functional mode, and a chain may begin or end at a
# flop of either clock, so we give the scan ports a plain one-period bound
# instead of a budget against one clock.
set_max_delay 909 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 909 -ignore_clock_latency -to [get_ports {scan_out[*]}]
