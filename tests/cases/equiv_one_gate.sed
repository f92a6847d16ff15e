# the first AND2 of the netlist becomes an OR2 of the same drive and threshold
0,/AND2x2_ASAP7_75t_\(L\|R\|SL\) /s//OR2x2_ASAP7_75t_\1 /
