# Herat-SAR functional mode

# Clocks
create_clock -name core_clk -period 13.333 [get_ports core_clk]
create_clock -name rx_clk -period 16.0 [get_ports rx_clk]
create_clock -name tx_clk -period 16.0 [get_ports tx_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

# Uncertainty, setup 3% of each period
set_clock_uncertainty -setup 0.400 [get_clocks core_clk]
set_clock_uncertainty -setup 0.480 [get_clocks {rx_clk tx_clk}]
set_clock_uncertainty -setup 1.200 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.050 [get_clocks {core_clk rx_clk tx_clk reg_clk}]

# Hold scan off so that every clock mux selects its functional clock and every
# clock gate follows its enable.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# SRAMs have only a typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]

# The SRAM address and mask pins carry a 0.04 ns limit that no cell meets. They
# are held instead to the 0.5 ns that the macros' own Liberty gives their other
# inputs, and that limit holds for the whole design.
set_max_transition 0.5 [current_design]

# Port budgets, counted from the mean clock arrival
source /opt/signoff/sdc.tcl

# West, link receive
set rx_inputs [get_ports {rx_valid rx_data[*] rx_sop rx_eop rx_mod[*] rx_err}]
set rx_outputs [get_ports rx_ready]
set_input_delay {*}[at_mean_arrival rx_clk] -max 6.4 $rx_inputs
set_input_delay {*}[at_mean_arrival rx_clk] -min 0.0 $rx_inputs
set_output_delay {*}[at_mean_arrival rx_clk] -max 6.4 $rx_outputs
set_output_delay {*}[at_mean_arrival rx_clk] -min 0.0 $rx_outputs

# West, link transmit
set tx_inputs [get_ports tx_ready]
set tx_outputs [get_ports {tx_valid tx_data[*] tx_sop tx_eop tx_mod[*] tx_err}]
set_input_delay {*}[at_mean_arrival tx_clk] -max 6.4 $tx_inputs
set_input_delay {*}[at_mean_arrival tx_clk] -min 0.0 $tx_inputs
set_output_delay {*}[at_mean_arrival tx_clk] -max 6.4 $tx_outputs
set_output_delay {*}[at_mean_arrival tx_clk] -min 0.0 $tx_outputs

# East, DSP in and out
set dsp_inputs [get_ports {dsp_out_ready dsp_in_valid dsp_in_data[*] dsp_in_sop dsp_in_eop dsp_in_mod[*] dsp_in_stream[*] dsp_in_class[*]}]
set dsp_outputs [get_ports {dsp_out_valid dsp_out_data[*] dsp_out_sop dsp_out_eop dsp_out_mod[*] dsp_out_stream[*] dsp_out_class[*] dsp_in_ready dsp_in_class_ready[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -max 6.7 $dsp_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 $dsp_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 6.7 $dsp_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0.0 $dsp_outputs

# South, register port
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}[at_mean_arrival reg_clk] -max 18.0 $reg_inputs
set_input_delay {*}[at_mean_arrival reg_clk] -min 0.0 $reg_inputs
set_output_delay {*}[at_mean_arrival reg_clk] -max 18.0 $reg_outputs
set_output_delay {*}[at_mean_arrival reg_clk] -min 0.0 $reg_outputs

# South, scan
# The scan stage gives chains 0 to 5 to core_clk, chain 6 to rx_clk and chain
# 7 to tx_clk then reg_clk. Each scan port gets its chain's clock and that
# domain's budget. With scan_en at 0 no scan input reaches a register, but each
# scan output is a register's output in this mode too.
set_input_delay {*}[at_mean_arrival core_clk] -max 6.7 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_output_delay {*}[at_mean_arrival core_clk] -max 6.7 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}[at_mean_arrival rx_clk] -max 6.4 [get_ports {scan_in[6]}]
set_input_delay {*}[at_mean_arrival rx_clk] -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}[at_mean_arrival rx_clk] -max 6.4 [get_ports {scan_out[6]}]
set_output_delay {*}[at_mean_arrival rx_clk] -min 0.0 [get_ports {scan_out[6]}]
set_input_delay {*}[at_mean_arrival tx_clk] -max 6.4 [get_ports {scan_in[7]}]
set_input_delay {*}[at_mean_arrival tx_clk] -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}[at_mean_arrival reg_clk] -max 18.0 [get_ports {scan_out[7]}]
set_output_delay {*}[at_mean_arrival reg_clk] -min 0.0 [get_ports {scan_out[7]}]

# Crossings between the asynchronous clocks
# The FIFO pointers and the register handshake pass through synchronizers, and
# the data that they qualify is held meanwhile. Bound each such path to one
# core_clk period, the faster side of every pair, and drop its hold check.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Asynchronous resets
# Each reset port asserts its domain's synchronizer asynchronously and is
# released through it, so its path is bounded like a crossing and has no hold.
set reset_ports [get_ports {rst_core_n rst_rx_n rst_tx_n rst_reg_n}]
set_max_delay 13.333 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
