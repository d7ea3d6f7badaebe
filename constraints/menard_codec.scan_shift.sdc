# menard_codec, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# clocks: the tester drives both clock ports at 200 MHz
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# fakeram7_64x256 has one view for all corners, so it takes 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# mode: shifting, with clamps open and clock gates forced on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# clk: core chains. A partition delivers scan_out within 2 ns and takes scan_in up
# to 3 ns late, which leaves the top 1 ns between two partitions.
set core [at_mean_arrival clk]
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max 3000 $scan_core_inputs
set_input_delay {*}$core -min 20 $scan_core_inputs
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max 3000 $scan_core_outputs
set_output_delay {*}$core -min 0 $scan_core_outputs

# clk: functional ports, held by the tester during shift
set core_inputs [get_ports {dfi_rddata[*] dfi_rddata_valid line_rd_req_valid line_rd_req_addr[*] line_rd_req_tag[*] line_rd_ready line_wr_valid line_wr_slot[*] line_wr_data[*] line_wr_issue_valid line_wr_issue_slot[*] rst_n}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 20 $core_inputs
set core_outputs [get_ports {dfi_wrdata[*] dfi_wrdata_en line_rd_req_ready line_rd_valid line_rd_data[*] line_rd_tag[*] line_rd_poison line_wr_ready line_wr_issue_ready err_valid err_poison err_codeword err_symbols[*] err_position[*] idle}]
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# ring_clk: ring chain and ring ports
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in[*] ring_rst_n scan_in[8]}]
set_input_delay {*}$ring -max 3000 $ring_inputs
set_input_delay {*}$ring -min 20 $ring_inputs
set ring_outputs [get_ports {ring_out[*] scan_out[8]}]
set_output_delay {*}$ring -max 3000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# clk and ring_clk
# The clocks are asynchronous. Every crossing ends in a lib_sync2 first stage or in
# a word that a four-phase handshake holds stable for two cycles of the receiving
# clock, so one core period bounds the skew between the bits of a word.
set_max_delay 938 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 938 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
