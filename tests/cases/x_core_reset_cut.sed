# the core reset synchronizer's output is left open, so the clk domain never leaves X
/u_core_reset\.u_stage2 /,/;/s/\.QN([^)]*)/.QN(core_reset_cut)/
