# holds nets to a range of routing layers in global and detailed routing
proc hold_net_layers {low high nets} {
  set_net_routing -layers $low-$high $nets
}
