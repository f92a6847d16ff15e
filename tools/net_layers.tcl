# Layer ranges that global and detailed routing keep to, for many nets at
# once. Repairs carry a net's range over to the nets of its new buffers.
proc limit_net_layers {net_names low high} {
  if {[llength $net_names] > 0} {
    set_net_routing -layers $low-$high $net_names
  }
}
