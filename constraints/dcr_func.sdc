# Cumberland-DCR functional mode

set clk_period 8.51
set reg_period 20.0
set crossing_bound 8.51

# Main clock
create_clock -name clk -period $clk_period [get_ports clk]

# Register port clock
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]

# Uncertainty and variation
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the test controls at their functional values. DCR_SCAN_FREE leaves
# them free, which times the shift paths at this period too.
if {![info exists ::env(DCR_SCAN_FREE)] || !$::env(DCR_SCAN_FREE)} {
  # Scan shift is off in functional use
  set_case_analysis 0 [get_ports scan_en]
  # Reset synchronizers are not bypassed in functional use
  set_case_analysis 0 [get_ports scan_mode]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set reg_edge [at_mean_arrival clk_reg]

# Pixel stream, west edge
set pixel_inputs [get_ports {pix_data[*] pix_valid pix_sof pix_eol pix_eof}]
set_input_delay {*}$clk_edge -max 5.53 $pixel_inputs
set_input_delay {*}$clk_edge -min 0.0 $pixel_inputs
set_output_delay {*}$clk_edge -max 5.53 [get_ports pix_ready]
set_output_delay {*}$clk_edge -min 0.0 [get_ports pix_ready]

# Result stream, east edge
set result_outputs [get_ports {res_data[*] res_valid res_last}]
set_input_delay {*}$clk_edge -max 3.83 [get_ports res_ready]
set_input_delay {*}$clk_edge -min 0.0 [get_ports res_ready]
set_output_delay {*}$clk_edge -max 3.83 $result_outputs
set_output_delay {*}$clk_edge -min 0.0 $result_outputs

# Register port, north edge
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_edge -max 8.0 $register_inputs
set_input_delay {*}$reg_edge -min 0.0 $register_inputs
set_output_delay {*}$reg_edge -max 8.0 $register_outputs
set_output_delay {*}$reg_edge -min 0.0 $register_outputs

# Scan ports, south edge
set clk_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_edge -max [expr {0.5 * $clk_period}] $clk_scan_inputs
set_input_delay {*}$clk_edge -min 0.0 $clk_scan_inputs
set_output_delay {*}$clk_edge -max [expr {0.5 * $clk_period}] $clk_scan_outputs
set_output_delay {*}$clk_edge -min 0.0 $clk_scan_outputs
set_input_delay {*}$reg_edge -max [expr {0.5 * $reg_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$reg_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_edge -max [expr {0.5 * $reg_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$reg_edge -min 0.0 [get_ports {scan_out[7]}]

# Register crossing between clk and clk_reg
# The two clocks are asynchronous and meet only in the two-flop level
# synchronizers and the holding registers behind them. Bound each crossing
# path to one clk period without clock latency, and drop its hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]

# Asynchronous resets
# Both resets assert asynchronously and release through their own
# synchronizer, so they get no port budget. Bound them to one clk period
# so the reset nets stay fast, and drop the hold check.
# Give each reset an arrival at its own clock edge, so that no port is left
# without a delay. The bound below still governs the paths.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock clk_reg [get_ports rst_reg_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]
