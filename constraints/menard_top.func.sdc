# menard_top, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 938 [get_ports clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mode: scan and test inputs are static in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the register whose clock comes nearest the mean.
# The routing and final stages read this file straight after their database,
# before any wire has parasitics, and a register picked then can lie far off
# the mean once its wires count (a south-strip register, 194 ps late at
# global route in T14). A flow session with the tree built and nothing
# estimated yet therefore estimates the wires from placement first, unless it
# has read the extracted parasitics (flow_read_sdc_extracted).
if {[info exists ::clock_tree_built] && $::clock_tree_built && [info commands kit_wire_rc] ne ""
    && [info exists ::clock_wire_layer] && ![est::have_estimated_parasitics]
    && ![info exists ::flow_spef_read]} {
  kit_wire_rc
  estimate_parasitics -placement
}
set core [at_mean_arrival clk]

# clk: DFI toward the PHY
set dfi_inputs [get_ports {dfi*_rddata[*] dfi*_rddata_valid}]
set_input_delay {*}$core -max 330 $dfi_inputs
set_input_delay {*}$core -min 0 $dfi_inputs
set dfi_outputs [get_ports {dfi*_wrdata[*] dfi*_wrdata_en}]
set_output_delay {*}$core -max 330 $dfi_outputs
set_output_delay {*}$core -min 0 $dfi_outputs

# clk: line side and shared controller signals
set line_inputs [get_ports {line*_rd_req_valid line*_rd_req_addr[*] line*_rd_req_tag[*] line*_rd_ready line*_wr_valid line*_wr_slot[*] line*_wr_data[*] line*_wr_issue_valid line*_wr_issue_slot[*] ctl_park_req}]
set_input_delay {*}$core -max 470 $line_inputs
set_input_delay {*}$core -min 0 $line_inputs
set line_outputs [get_ports {line*_rd_req_ready line*_rd_valid line*_rd_data[*] line*_rd_tag[*] line*_rd_poison line*_wr_ready line*_wr_issue_ready ctl_parked ctl_err_irq}]
set_output_delay {*}$core -max 470 $line_outputs
set_output_delay {*}$core -min 0 $line_outputs

# clk: board regulator enable, budgeted like the controller's signals
set_output_delay {*}$core -max 470 [get_ports vreg_mc_en]
set_output_delay {*}$core -min 0 [get_ports vreg_mc_en]

# clk: scan chains
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max 470 $scan_core_inputs
set_input_delay {*}$core -min 0 $scan_core_inputs
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max 470 $scan_core_outputs
set_output_delay {*}$core -min 0 $scan_core_outputs
# Setup on the core chains is cut at the partitions' scan pins and at the
# scan_out ports, as in the partition's own SDC, and timed in scan_shift at
# 200 MHz. scan_en is 0 and drives every SE pin and every partition's scan_en
# through buffers only, and a partition's scan_out reaches only SI pins,
# partition scan_in pins and scan_out ports (scripts/check_top_floorplan.py).
# The chip reads scan_out only in scan shift. Hold stays, as in shift.
set_false_path -setup -through [get_pins {u_codec*/scan_in[0] u_codec*/scan_in[1] u_codec*/scan_in[2] u_codec*/scan_in[3] u_codec*/scan_in[4] u_codec*/scan_in[5] u_codec*/scan_in[6] u_codec*/scan_in[7]}]
set_false_path -setup -through [get_pins {u_codec*/scan_out[0] u_codec*/scan_out[1] u_codec*/scan_out[2] u_codec*/scan_out[3] u_codec*/scan_out[4] u_codec*/scan_out[5] u_codec*/scan_out[6] u_codec*/scan_out[7]}]
set_false_path -setup -to $scan_core_outputs

# ring_clk: register ring
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in[*] scan_in[8]}]
set_input_delay {*}$ring -max 3200 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out[*] scan_out[8]}]
set_output_delay {*}$ring -max 3200 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# asynchronous inputs
# Resets and power-good come from the board with no clock. Each enters a lib_sync2,
# so its bound is one period of the synchronizing clock and its hold is not timed.
set_max_delay 938 -ignore_clock_latency -from [get_ports {rst_n vreg_mc_good}]
set_false_path -hold -from [get_ports {rst_n vreg_mc_good}]
set_max_delay 8000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# clk and ring_clk
# The clocks are asynchronous. Every crossing ends in a lib_sync2 first stage or in
# a word that a four-phase handshake holds stable for two cycles of the receiving
# clock, so one core period bounds the skew between the bits of a word.
set_max_delay 938 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 938 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
