source [file join $block_dir eco.tcl]

# The spare buffer of cluster spare_b000 goes into the data input of lane
# 7's query operand bit 1, whose register stands 8.0 um from it. The
# register takes its bit straight from the read data of the query-vector
# store, so the path had 710 ps of setup slack at SS and 148 ps of hold
# slack at FF on the final layout (run r20c), far more than a buffer and
# its short wires can take.
# The register's data net is looked up, since synthesis numbers its nets
# afresh when the RTL changes (_014101_ on the layout of the trial).
set trial_register {u_dot.op_query\[7\]\[1\]$_DFFE_PP_}
set trial_net [[[[[ord::get_db_block] findInst $trial_register] findITerm D] getNet] getName]
eco_connect spare_b000_2 A $trial_net
eco_connect spare_b000_2 Y eco_op_query_7_1
eco_connect $trial_register D eco_op_query_7_1
