# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# the tester holds scan_en high for the whole shift, so only the scan path into each flip-flop is live
set_case_analysis 1 [get_ports scan_en]
# test_mode is high for the whole test, so rst_n and hresetn pass around the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# the tester holds both resets released while it shifts, and with test_mode high they would reach every register directly
set_case_analysis 1 [get_ports {rst_n hresetn}]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAM macros have a typical view only, so they take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set bus_clock [at_mean_arrival hclk]

# functional ports
set core_in [get_ports -filter "direction == input" {rst_n cand_* bnd_* qry_* res_* axi_* scan_en test_mode}]
set core_out [get_ports -filter "direction == output" {cand_* bnd_* qry_* res_* axi_*}]
set_input_delay {*}$core_clock -max 3000 $core_in
set_input_delay {*}$core_clock -min 0 $core_in
set_output_delay {*}$core_clock -max 3000 $core_out
set_output_delay {*}$core_clock -min 0 $core_out
set bus_in [get_ports -filter "direction == input" {hresetn ahb_*}]
set bus_out [get_ports -filter "direction == output" {ahb_* irq}]
set_input_delay {*}$bus_clock -max 3000 $bus_in
set_input_delay {*}$bus_clock -min 0 $bus_in
set_output_delay {*}$bus_clock -max 3000 $bus_out
set_output_delay {*}$bus_clock -min 0 $bus_out

# scan chains, 0 to 14 on clk and 15 on hclk
set chain_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set chain_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max 3000 $chain_in
set_input_delay {*}$core_clock -min 0 $chain_in
set_output_delay {*}$core_clock -max 3000 $chain_out
set_output_delay {*}$core_clock -min 0 $chain_out
set_input_delay {*}$bus_clock -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$bus_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$bus_clock -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$bus_clock -min 0 [get_ports {scan_out[15]}]

# crossings from hclk to clk, each bounded to one functional clk period
set core_period 1000
# CTRL.ENABLE enters a two-flop synchronizer, so only its wire is bounded and hold is not checked
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_pins u_enable_sync.stage1_q*/D]
set_false_path -hold -from [get_clocks hclk] -to [get_pins u_enable_sync.stage1_q*/D]
# the configuration is stable while the synchronized enable is high, and the copy is taken only then
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_pins u_qload.copy_*/D]
set_false_path -hold -from [get_clocks hclk] -to [get_pins u_qload.copy_*/D]
# the status request enters a two-flop synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_pins u_status_xfer.u_req_sync.stage1_q*/D]
set_false_path -hold -from [get_clocks hclk] -to [get_pins u_status_xfer.u_req_sync.stage1_q*/D]
# the request fields are held from before the request rises until the acknowledge returns, and are read only behind the synchronized request
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_status_xfer.src_*_held*] -to [get_clocks clk]
set_false_path -hold -from [get_cells u_status_xfer.src_*_held*] -to [get_clocks clk]

# crossings from clk to hclk
# the core reset reaches hclk only from the held rst_n here, since test_mode bypasses its synchronizer
# status and error levels enter two-flop synchronizers
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_pins u_status_sync.stage1_q*/D]
set_false_path -hold -from [get_clocks clk] -to [get_pins u_status_sync.stage1_q*/D]
# the status acknowledge enters a two-flop synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_pins u_status_xfer.u_ack_sync.stage1_q*/D]
set_false_path -hold -from [get_clocks clk] -to [get_pins u_status_xfer.u_ack_sync.stage1_q*/D]
# the status word is held from before the acknowledge rises, and is taken only behind the synchronized acknowledge
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_status_xfer.dst_word_held*] -to [get_clocks hclk]
set_false_path -hold -from [get_cells u_status_xfer.dst_word_held*] -to [get_clocks hclk]
