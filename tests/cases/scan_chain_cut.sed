# the scan input of the first chained scan flip-flop in the netlist is tied
# low, which cuts its chain there; spare flip-flops, whose scan inputs sit
# on spare tie nets, are passed over
0,/\.SI(\([^s)][^)]*\|s[^p)][^)]*\))/s//.SI(1'b0)/
