source [file join [file dirname [info script]] spare_eco_trial.tcl]

# a threshold swap, which changes the implant layers
[$block findInst {u_dot.op_query\[7\]\[1\]$_DFFE_PP_}] swapMaster [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
