# The detailed router changes the layers and spacing of nets by their
# slack unless told otherwise, which the global routes and the estimates
# made from them cannot foresee. It follows the guides' layers here.
set detailed_route_options {-no_timing}

# Nets that keep the layers of their global routes. Without this the
# router moves half of the nets to another layer of the same direction,
# mostly a lower one, whose capacitance and resistance per um differ from
# those that the estimate of the global route took.
source [file join [file dirname [file normalize [info script]]] net_layers.tcl]
proc keep_route_layers {net_name low high} {
  limit_net_layers [list $net_name] $low $high
}
