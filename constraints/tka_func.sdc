# clocks
set core_period 1000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# scan shift has a mode of its own, and the enable is tied low by the chip in operation
set_case_analysis 0 [get_ports scan_en]
# test_mode only lets the tester bypass the reset synchronizers, and is tied low in operation
set_case_analysis 0 [get_ports test_mode]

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

# shard ingress and bound updates
set west_in [get_ports -filter "direction == input" {cand_* bnd_*}]
set west_out [get_ports -filter "direction == output" {cand_* bnd_*}]
set_input_delay {*}$core_clock -max 470 $west_in
set_input_delay {*}$core_clock -min 0 $west_in
set_output_delay {*}$core_clock -max 470 $west_out
set_output_delay {*}$core_clock -min 0 $west_out

# query load and results
set query_in [get_ports -filter "direction == input" {qry_* res_*}]
set query_out [get_ports -filter "direction == output" {qry_* res_*}]
set_input_delay {*}$core_clock -max 530 $query_in
set_input_delay {*}$core_clock -min 0 $query_in
set_output_delay {*}$core_clock -max 530 $query_out
set_output_delay {*}$core_clock -min 0 $query_out

# vector read master
set axi_in [get_ports -filter "direction == input" axi_*]
set axi_out [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core_clock -max 640 $axi_in
set_input_delay {*}$core_clock -min 0 $axi_in
set_output_delay {*}$core_clock -max 640 $axi_out
set_output_delay {*}$core_clock -min 0 $axi_out

# register slave and interrupt
set ahb_in [get_ports -filter "direction == input" ahb_*]
set ahb_out [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$bus_clock -max 1600 $ahb_in
set_input_delay {*}$bus_clock -min 0 $ahb_in
set_output_delay {*}$bus_clock -max 1600 $ahb_out
set_output_delay {*}$bus_clock -min 0 $ahb_out
set_output_delay {*}$bus_clock -max 470 [get_ports irq]
set_output_delay {*}$bus_clock -min 0 [get_ports irq]

# hresetn is released synchronously to hclk, and its front end takes it as data
set_input_delay {*}$bus_clock -max 470 [get_ports hresetn]
set_input_delay {*}$bus_clock -min 0 [get_ports hresetn]

# test pins, chains 0 to 14 on clk and chain 15 on hclk
set test_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max 470 $test_in
set_input_delay {*}$core_clock -min 0 $test_in
set_output_delay {*}$core_clock -max 470 $test_out
set_output_delay {*}$core_clock -min 0 $test_out
set_input_delay {*}$bus_clock -max 470 [get_ports {scan_in[15]}]
set_input_delay {*}$bus_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$bus_clock -max 470 [get_ports {scan_out[15]}]
set_output_delay {*}$bus_clock -min 0 [get_ports {scan_out[15]}]

# core reset
# rst_n is asynchronous to clk and reaches only the two flip-flops of its synchronizer, so its wire is bounded to one clk period and has no removal check
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_core_reset.u_stage1/RESETN u_core_reset.u_stage2/SETN}]
set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_core_reset.u_stage1/RESETN u_core_reset.u_stage2/SETN}]

# crossings from hclk to clk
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
# status and error levels enter two-flop synchronizers
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_pins u_status_sync.stage1_q*/D]
set_false_path -hold -from [get_clocks clk] -to [get_pins u_status_sync.stage1_q*/D]
# the core reset synchronizer's output enters a two-flop synchronizer on hclk
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_core_reset.u_stage2] -to [get_pins u_core_reset_seen.stage1_q*/D]
set_false_path -hold -from [get_cells u_core_reset.u_stage2] -to [get_pins u_core_reset_seen.stage1_q*/D]
# the status acknowledge enters a two-flop synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_pins u_status_xfer.u_ack_sync.stage1_q*/D]
set_false_path -hold -from [get_clocks clk] -to [get_pins u_status_xfer.u_ack_sync.stage1_q*/D]
# the status word is held from before the acknowledge rises, and is taken only behind the synchronized acknowledge
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_status_xfer.dst_word_held*] -to [get_clocks hclk]
set_false_path -hold -from [get_cells u_status_xfer.dst_word_held*] -to [get_clocks hclk]
