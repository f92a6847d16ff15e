# The layout tool's timer takes the inputs of a gate that share one net as
# switching together, which OpenSTA and sign-off do not. The hand-off
# models are written with each input timed on its own, so that they match
# flat timing of the netlist.
set_joint_inputs 0
