# constraints that still source the port-budget procedures of the sign-off install
create_clock -name clk -period 1176 [get_ports clk]
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -max 470 [get_ports cand_valid]
