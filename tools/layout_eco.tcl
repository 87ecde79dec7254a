# Commands of the place-and-route tool's own that a metal change calls by
# these names. Kept apart from the top's hooks, whose content every stage of
# the top's flow depends on.

# Routing layers of some nets alone, which both routers keep to; ways into
# pins may leave them
proc keep_nets_to_layers {nets layers} {
  set_net_routing -layers $layers $nets
}
