# Routing hook

# Hold nets to a range of layers
proc keep_net_layers {names layers} {
  set_net_routing -layers $layers $names
}
