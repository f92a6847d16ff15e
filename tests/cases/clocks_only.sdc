# The block's clocks without any port budget: no input path is timed, so
# the port-lead report must stop rather than list no clock gate.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 4000 [get_ports hclk]
